Lane run 27: the repair stage routes its leftovers
==================================================

Run 27 keeps run 26's placement, tree and detailed route, and runs the
repair stage again with two changes (commit b02cc54), built at commit
09c1596 (8 threads). Its lane stage files equal b02cc54's, apart from the
views, whose inputs took a slew limit in 60f34db.

Causes and fixes
----------------

* Run 26's repair stage ended with 2 router violations on
  ``u_back/insert_entry_q[112]`` at an index buffer's pin edge. Its route
  sessions freed nets only at pins without access (DRT-1231). A session
  now also reads the router's violation report, removes the wires of the
  nets it names and leaves them to the next session, up to the fourth.
* Design-rule repair on the extracted route left 12 pins over the slew
  limit, the worst at 0.365 ns before it and 0.360 ns after on the loads of
  one ``NAND2x2`` in the rewrite unit. The repair session now puts a
  ``BUFx6f`` beside each driver that is still over the limit, as the route
  repair does.
* The stage's recipe was written twice, for the lane and the cluster; both
  now call ``eco_commands`` in ``flow/common/eco.mk``.

Results
-------

The repair session read -38.7 ps setup from the extracted route, as in run
26, and repeated its repairs (17 hold cells swapped, 13 buffers on 25 nets,
56 cells resized, 165 hold buffers), then added 15 buffers at slow drivers.
Its first route session stopped with DRT-1231 on an untouched scan enable
pin, as in run 26. The second ended with 2 violations on
``insert_entry_q[112]``, whose wires were then removed. The third routed it
with no violation. Extracted again: -22.5 ps setup, +3.2 ps hold.

Sign-off at 09c1596 gave SIGNOFF OPEN with 26 checks passing, routing and
electrical among them, and open slack, clocks and record.

==========================  ==========================  ==========================
Sign-off item               Run 26                      Run 27
==========================  ==========================  ==========================
setup at SS                 -25.9 ps, 75 endpoints      -22.5 ps, 73 endpoints
TNS at SS                   -0.49 ns                    -0.43 ns
hold (func, FF)             +4.6 ps                     +3.2 ps
hold (shift, FF)            -0.03 ps                    -1.9 ps
port register skew (SS)     52.6 ps, 51 registers       53.8 ps, 67 registers
clock slew (TT)             114.3 ps, 27 pins           114.3 ps, 27 pins
slew over 0.32 ns           12 pins (SS), 2 (FF)        none
router violations, DRC      2, clean                    0, clean
IR drop (estimate)          0.50%                       0.50%
==========================  ==========================  ==========================

The shift-mode miss is the crossing's request toggle into its synchronizer
at FF, as in run 26, where it missed by 0.03 ps. The lane's repairs time
the functional constraints only, so no stage holds it. The clock items are
run 25's tree.

Report lines
------------

::

  ECO: 15 buffers at slow drivers
  ECO: 50557 cells held, 548 nets to route again
  ECO: detailed route stopped at pins without access ({u_front/u_input_queue/g_entry\[9\].stored_key\[70\]$_DFF_P_/SE}); ...
  ECO: detailed route left violations on 1 nets ({u_back/insert_entry_q\[112\]}); their wires removed, to be routed by the next session
  ECO: detailed route left violations on 0 nets, in session 3 of 4
  worst slack max -22.49
  worst slack min 3.16
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, clocks, record; ...

Stage times: repair stage 39 minutes (three route sessions of 3, 14 and 11
minutes), final 3, views 2.

Not done
--------

The lane has no shift-mode hold repair; the cluster's (``shift_hold.tcl``)
would serve it in the next lane run. Hold repair still adds 165 buffers.
