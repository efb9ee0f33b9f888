Lane run 35: the repair stage on new guides
===========================================

Run 35 runs the lane's repair stage again on the routed and filled database
of lane run 33 (``5_3_fillcell.odb``; the stages before the repair stage
keep run 33's stamps), at 8 threads, with the flow of commit da975d4. Its
causes are those that lane run 34 showed (run record *Lane run 34*,
section Causes found after the run).

What changed in the stage
-------------------------

* Every net that the repair changes or makes, and every net that takes a
  removed hold buffer's loads, is made again inside the incremental global
  route (``renew_net`` in ``flow/common/eco.tcl``), so that the router
  gives it new guides. Reconnecting one of its pins, as before, left the
  old guides in place.
* The session stops with FLW-0060 when a pin of such a net lies more than
  one global-route cell from every guide of its net
  (``flow/common/eco_guides.tcl``). On run 34's first-round routed
  database the check names 33 of the 281 changed or new nets, among them
  ``u_back/_1100_`` and ``_1110_``, whose route left shorts over
  ``g_index_buffer[1]``. Its first form, with no distance allowed, stopped
  this run's first start on ten hold cells that the trim had swapped to
  BUFx2, whose output pin lay 70 to 170 nm outside their guides, in the
  next cell, as the router maps a resized cell's pin by its old access
  point; one cell is now allowed.
* The slow-driver buffers move from beside their driver onto the line to
  their loads' mean place (``flow/common/eco_slew_place.tcl``), at the
  point that splits the wire's Elmore delay best for the two drive
  strengths: half way after a BUFx6f, 0.53 of the way after the page
  feed-through's BUFx12f, and beside a weak driver.

A first start was stopped in the global-route stage, which had begun again
because the placement rule was first written into
``flow/common/slew_drivers.tcl``, an input of that stage; the rule now
lives in a file of the repair stage alone, and the global-route stage's
stamp was restored, its outputs being untouched. That start overwrote run
33's ``5_1_grt.log``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point (report)
     - Setup (ps)
     - Hold (ps)
     - Note
   * - routed and extracted, before the repair stage
     - -122.7
     - -5.5
     - as in run 34
   * - after the hold cell trim
     - -20.1
     - -5.5
     - 118 cells swapped, 5 hold buffers taken out
   * - after repair, before route
     - +1.53
     - +2.31
     - 24 design-rule buffers, 28 slow-driver buffers (18 moved along their
       wires), 39 hold buffers (run 34: 65); 592 nets made again
   * - on its own route (round's check session)
     - -89.3
     - +3.65
     - TNS -0.301 ns; 9 pins over 304 ps, worst the stash clock gate's
       clock pin (522.5 ps)

The round's route ran in three sessions: the first two stopped with
DRT-1231 on scan enable pins of unchanged flops (as in run 34), and the
third ended with no violation (run 34: 7 violations left after five).

On its route the worst setup endpoints are ``page_out[57]`` (-89.3 ps),
``page_out[92]`` (-71.9 ps), ``page_out[46]`` (-39.5 ps) and the merge
unit's ``order[1]`` (-36.9 ps) and ``order[4]`` (-27.4 ps). On
``page_out[57]``, read in a timer session on the round's database and
extraction:

* the hold cell ``hold15866`` (HB4xp67) at the port takes 93.1 ps at SS,
  and the path has 115.1 ps of hold slack at FF, so the cell is not
  needed on the routed wires;
* the feed-through's BUFx12f ``wire3475`` at the north edge
  (x = 98.5 um, y = 230.6 um) drives the moved slow-driver buffer
  ``eco_slew_r1_14`` at (98.4 um, 111.5 um), 119 um south, through
  34.2 fF and 89.0 ps of wire (266.7 ps of slew at its input): the routed
  wire holds about 200 um of the estimate's capacitance per um, so it
  detours or runs on lower layers; the buffer then drives 21.6 fF to the
  register, 41.0 ps of wire.

``page_out[92]`` has the same form, with an HB1xp67 at the port and 66.6 ps
of hold slack at FF.

Second round
------------

The second round reads the first round's extraction. Its hold cell trim
swapped 4 hold cells and took out 3 hold buffers, after which its report
read -1120.9 ps of setup (not traced; run 34's second round read
-1146.5 ps at the same point); after repair, before its route, it read
+0.58 ps of setup and +4.11 ps of hold, with 2 design-rule buffers, 4
slow-driver buffers (3 moved), 5 hold buffers and 172 nets made again. Its
route ran in two sessions: the first stopped with DRT-1231 on
``u_front/u_input_queue/g_entry[13].stored_key[39]``'s scan enable pin,
and the second ended with no violation.

On its own route the page feed-through meets setup (``page_out[60]``
+5.9 ps is the worst of them), and the merge unit misses:

* ``u_back/u_merge/order[0]`` -56.9 ps, from the merge buffer
  ``g_buffer[1].u_buffer_b``'s ``rd_out[112]`` through an AND2x6 whose
  22 fF wire reaches the next cell at 100.5 ps of slew, and through
  ``u_head_b/_4290_`` (OA21x2), which drives 22.1 fF with 52.7 ps of wire
  delay and 195.0 ps of slew at ``_4592_``; the round's repair had read
  this endpoint at +0.58 ps on estimates;
* ``order[1]`` -22.1 ps; then ``order[4]`` +3.0 ps.

TNS -0.079 ns, hold +3.54 ps at FF, and 3 pins over 304 ps: the stash clock
gate's clock pin (526.3 ps), ``page_out[37]``'s D pin (317.5 ps) and
``hold15328/A`` (306.0 ps).

The stage's rounds were then made four, with a last functional round after
the shift round (``lane_ECO_ROUNDS`` in the Makefile), so that the merge
unit's paths are repaired on the second round's route. The third round (scan
shift) was running when the change was made, and the fourth was run after
it on the same flow files, through the stage's make target with its
commands given for the fourth round alone; the stage's stamp is that of
four rounds.

Third round (scan shift)
------------------------

Hold in scan shift read +5.53 ps at FF before repair, over the stage's
5 ps margin, so the round changed no net; its one route session ended with
no violation.

Fourth round
------------

The fourth round's first session stopped in setup repair with signal 11 in
``GlobalRouter::getPinGridPositions``, called by the rebuffering: the round
had no trimmed hold buffer, so the incremental global route that the trim
opens was skipped, and the router's grid was never read. Commit f007912
opens and closes that route in every round; the earlier rounds had trimmed
loads (the first and second) or repair no setup (the third), so they ran as
with that commit. The round then ran again:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point (report)
     - Setup (ps)
     - Hold (ps)
     - Note
   * - before repair (second round's route)
     - -56.9
     - +3.54
     - TNS -0.079 ns
   * - after repair, before route
     - -5.07
     - +3.54
     - 35 cells resized (30 by threshold voltage), 19 pin swaps, 2
       slow-driver buffers, 2 hold buffers; 115 nets made again
   * - on its own route (round's check session)
     - -45.0
     - +4.60
     - TNS -0.152 ns; 1 pin over 304 ps (the stash clock gate, 526.1 ps)

Its one route session ended with no violation. On its route the worst
endpoints are the merge unit's ``order[4]`` (-45.0 ps), ``order[1]``
(-40.9 ps) and ``order[0]`` (-25.2 ps), and ``page_out[37]`` (-33.7 ps).
The round changed only cells on those paths and made their nets again, so
the 40 ps between its estimate and its route lies on nets that it had
rerouted. A threshold-voltage swap keeps a cell's footprint and pin shapes
(the kit's L and SL views of AO21x1 have the same size and rectangles; the
other cells were not compared), yet the stage routes its nets again.

Final stage, views and sign-off
-------------------------------

``make lane-views`` then wrote the final database, GDS and views at three
corners, and ``make signoff-lane`` (signoff 1.6d) gives SIGNOFF OPEN with 26
checks passing; open are slack, electrical and record:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Figure
     - Run 35
     - Run 33
   * - setup at SS (functional)
     - -45.0 ps on 6 endpoints, TNS -0.152 ns
     - -109.2 ps on 2, TNS -0.118 ns
   * - hold at FF (functional and shift)
     - +5.3 ps
     - +1.6 ps
   * - pins over 0.32 ns
     - 1 at every corner (the stash clock gate, 0.526 ns at SS)
     - 3
   * - clock slew at TT, port register skew at SS
     - 34.5 ps, 35.1 ps
     - 34.8 ps, 35.2 ps
   * - utilization, IR drop
     - 52.8%, 0.43% (estimate)
     - 52.8%, 0.43%
   * - routing, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass

The setup misses at SS, from the sign-off report: ``u_merge/order[4]``
-45.0 ps and ``order[1]`` -40.9 ps from ``u_merge/pass_index[0]``,
``page_in[37]`` to ``page_out[37]`` -33.4 ps, ``order[0]`` -25.2 ps from
the merge buffer ``g_buffer[1].u_buffer_b`` (through an SRAM's
typical-only view, an estimate) and ``order[3]`` -4.4 ps; the sixth was
not read. The two data pins over the limit in run 33, on a slow-driver
buffer's net, are gone.

Lines from the rounds and from sign-off::

  ECO after repair, before route            (round 1)
  worst slack max 1.53
  worst slack min 2.31
  ECO round r1 on its route, func constraints
  worst slack max -89.32
  worst slack min 3.65
  tns max -300.99
  ECO after repair, before route            (round 2)
  worst slack max 0.58
  worst slack min 4.11
  ECO round r2 on its route, func constraints
  worst slack max -56.93
  worst slack min 3.54
  tns max -79.00
  ECO after repair, before route            (round 4)
  worst slack max -5.07
  worst slack min 3.54
  ECO round r4 on its route, func constraints
  worst slack max -44.95
  worst slack min 4.60
  tns max -152.49
  fail setup/func/SS: -0.044952 ns (at least 0), u_back/u_merge/pass_index[0]$_SDFFE_PP0P_/QN to u_back/u_merge/order[4]$_DFF_P_/D; 6 of 21793 endpoints miss, by 0.1522 ns in all
  fail slew/func/SS: 1 pins over; worst u_front/u_stash/g_entry[6].u_gate.u_icg/CLK 0.5261 ns (at most 0.32)
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* Setup at SS is not met, and not back at lane run 31's -13.8 ps. Each
  functional round met setup, or came within 5.1 ps, on estimated wires
  and missed by 40 to 91 ps on its own route, on nets that it had made
  again; the page feed-through's first half ran 119 um apart on about
  200 um of the estimate's capacitance. Not tried: keeping the wires of a
  cell whose swap leaves its pins in place, and timing the nets that a
  round makes again on their global route before the detailed route.
* The DRT-1231 stops on unchanged scan enable pins cost one or two
  sessions of about 14 minutes in each of the first, second and fourth
  rounds, on the same three pins.
* The cluster on this run's views (run E16) was stopped in its detailed
  route; its repair stage, sign-off and the two-level checks have not run.
