Lane build 32a: slow-driver buffers on bus bits, the repair stage in full rounds
================================================================================

Build 32a repeats run 31 from its global-route stage with two changes of
the flow, at 8 threads: the slow-driver buffers now reach nets whose names
hold brackets, and every round of the repair stage repairs in full. Its
stages up to the clock tree are run 31's (equal stamps); its global-route
stage ran with the scripts of commit 4e6c489, which the repair-round change
(commit a7923f4) does not touch. Its first detailed route was stopped
ten minutes in, when it and the cluster's repair-stage route (about 26 GB)
were about to exceed the machine's memory, so that the cluster's sign-off
could run first (run record *Cluster run E14*). Started again after that
sign-off, at the stamps of commit 02f44f8 (the same route stage), the
detailed route ended with no violation in 52 minutes (19 violations after
its third iteration). The repair stage was not run, so build 32a has no
routed lane to sign off.

Slow-driver buffers
-------------------

Every one of run 31's 42 pins over the slew limit at SS lay on one of nine
nets, all bits of a bus: ``u_back/push_data[34]`` and ``[37]`` to ``[39]``
(an ``AO21x1`` in the hash channel driving the output queue's eight entries
on the far side of the heap) and five bits of ``u_back/merge_out_entry``
(the merge unit's inverters driving a load beside them and one in the hash
channel, on the far side of the index buffers). The macros block M1 to M4
and the lane routes up to M5, so these nets cross the macro columns only
round their ends; ``merge_out_entry[10]`` had about 440 um of guides for
55 um between its pins.

The global-route repair and the repair stage give each net that still has
a pin over the limit a buffer beside its driver
(``flow/common/slew_drivers.tcl``), but they looked the net up in the
database by the name that the timer reports, with plain brackets, where
the database escapes them. Every bus bit was skipped: a timing session on
run 31's final database found all 42 violators on such nets, and none of
them in the database by that name. The net is now taken from the timer's
object. Loads within 10 um of the driver stay on it, so that a local path,
such as the merge unit's own load on ``merge_out_entry``, does not take the
buffer's delay.

Repair rounds
-------------

Run 31's second round had stopped with RSZ-0074 in design-rule repair, on
a net that had taken a removed hold buffer's loads: the loads were joined
inside the repair's incremental route, so the repair's buffering read the
net's route from before, and later rounds were limited to sizing and
swapping. The loads are now joined in an incremental route of their own,
which routes the merged nets before the repair starts, and every round
runs design-rule, setup and hold repair in full.

During the build, a second round with both changes ran on run 31's
first-round database and extraction (the round's two sessions, not its
route): it took out 2 hold buffers, ran design-rule repair and setup
repair with buffering without a stop, and put 10 buffers at slow drivers;
it ended at -7.75 ps setup and +0.31 ps hold before its route, where run
31's sized-only second round had -9.5 ps and +0.5 ps.

Global-route stage
------------------

The global route is run 31's. Its repair placed 82 buffers at slow drivers
(72 in run 31) and ended at -131.3 ps setup and -35.8 ps hold with
global-route parasitics and the flow's written constraints (run 31:
-131.3 ps and -37.2 ps).
The repair's slow-driver step now reached the bus bits: ``merge_out_entry[10]``
and ``[74]`` each got a ``BUFx6f`` beside the merge unit's inverter, which
drives it, with the far load in the hash channel on the buffer and the merge
unit's own load left on the inverter. ``merge_out_entry[57]`` got no buffer
there and read 0.504 ns at its far load after the repair.

A first repair round on run 31's route
--------------------------------------

While the cluster's sign-off ran, the repair stage's first round, with both
changes, was run on run 31's routed database (its ``5_3_fillcell.odb``,
copied to a folder of its own, with the stage's commands at commit a7923f4),
then routed and extracted as the stage does, and timed with the lane's source
constraints. This is a trial: run 31's global-route stage had the old
slow-driver step, so its routed database is not the one that build 32a would
have routed.

=============================================  ===================  ===================
Figure (flow's timing, extracted)              Run 31, round 1      Trial
=============================================  ===================  ===================
buffers at slow drivers                        18                   27
nets routed again                              661                  677
route sessions (DRT-1231 stops)                4 (3)                4 (3)
setup after the route                          -36.4 ps             -36.5 ps
hold after the route                           -1.6 ps              -2.1 ps
pins over the slew limit after the route       44                   1 (0.327 ns)
=============================================  ===================  ===================

Run 31's figures after its first round are those that its second round read
on the first round's extraction. The pin left over in the trial is
``u_back/_3248_/B``. The route sessions stopped on the same three scan
enable pins as run 31's.

Report lines
------------

::

  Route repair: 82 buffers at slow drivers
  Route repair after
  worst slack max -131.3
  worst slack min -35.8
  ECO: 27 buffers at slow drivers
  ECO: 52524 cells held, 677 nets to route again
  ECO: detailed route left violations on 0 nets, in session 4 of 5

The trial's timing session on its extraction (``report_check_types -max_slew -violators``)::

  u_back/_3248_/B                       320.00  327.38   -7.38 (VIOLATED)

The second-round test on run 31's first-round database::

  ECO: 2 hold buffers taken out on paths that miss setup
  [INFO RSZ-0034] Found 33 slew violations.
  ECO: 10 buffers at slow drivers
  ECO after repair, before route
  worst slack max -7.75
  worst slack min 0.31

Not done
--------

* Build 32a's repair stage, and with it a routed lane and its sign-off with
  these changes.
* The page feed-through's delay cells (run record *Cluster run E14*).
* A gap in the index buffer column and beside the heap for the buses that
  cross them.
