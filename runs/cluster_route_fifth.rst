Cluster run E11: slew limits at the lane pins, tree repairs and open nets
=========================================================================

Run E11 was built from synthesis on the views of lane run 27, 8 threads, at
commits 09c1596 (to the repair stage), 80c21db and 2989b48 (the open-nets
stage). Every earlier stage's stamp equals 2989b48's.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - E10 miss
     - Cause found
     - Fix
   * - Flat setup -137.2 ps, station 3 into lane 3's string input
     - The lane's views carried no slew limit on their inputs, so neither the cluster's repairs nor its
       sign-off checked the edges at the lane pins. 281 of 2,240 lane inputs were over 320 ps, up to 911 ps
       (string data of the north lanes and the ring). On the worst path a 6.7 kohm segment of the spine's
       wire gave 824 ps of slew at the lane's first cell, a ``HB4xp67`` hold cell, which then took 247 ps
       with 269 ps of wire before it. The view is written with ideal input edges.
     - Every data input of the lane's views carries a 100 ps limit (``max_transition``, commit 60f34db),
       which the cluster's repairs and sign-off hold (doc/budgets.rst).
   * - Port register skew 77.1 ps on 5 distributor pin registers
     - One leaf buffer of row 0's tree hung 147 um from its parent, with 74 ps of wire and a 251 ps slew at
       its input at SS.
     - A tree load over 100 um from its driver gets a repeater halfway (commit c9d62cb).
   * - Clock slew 90.6 ps at TT on station 3's ``control_out[0]``
     - No leaf of its tree lay within 50 um, so it stayed on a far leaf.
     - Such a pin gets a leaf buffer of its own beside it, on its leaf's input net.
   * - 26 M4.W.3 markers
     - The lane's own via pads on the register file's VDD bars, which the lane's DRC merges with the SRAM
       black box's pins and the cluster's DRC, which draws no SRAM inside a lane, leaves alone.
     - None in the design; a pending row starting with ``tool:`` and ``make sram-pin-pads`` (commit
       57f3b97).
   * - ``page_in`` setup -39.6 ps on the north lanes
     - The sign-off's derate moves the spine's reference arrival 34 ps later, while the lane's view
       carries its own insertion without it, against a 10 ps allowance (doc/budgets.rst, Page bus).
     - Not fixed: it needs a wider lane budget and the lane rebuilt.

Results
-------

Placement's design-rule repair found 189 slew violations and inserted 399
buffers on 188 nets. The tree stage moved one clock pin to a nearer leaf,
gave two pins a leaf of their own (station 3's ``control_out[6]`` and
``u_distributor/pin_column[11]``), put repeaters on the two branches to
them (147 and 133 um), and balanced the rows with 81 delay buffers. Global
route had no overflow; its repair left -27.1 ps setup and +8.0 ps hold, and
the shift session took shift-mode hold from 4.3 to 8.0 ps. Detailed route
ended with no violation (52 minutes).

The repair stage read -48.5 ps setup and -14.0 ps hold from the extracted
route (the north lanes' ``page_in``, which has no cell to repair), inserted
9 buffers on 10 nets, resized 4 cells, added 41 hold buffers and one buffer
at a slow driver, and routed 107 nets with no violation in one session.
Extracted again: -19.2 ps setup and -12.3 ps hold with the flow's
constraints.

Sign-off on that database failed parasitics and LVS: the clock trunk net
``clk_trunk_8`` was open between ``clk_trunk_buffer_8`` and
``clk_trunk_buffer_9``. Its extraction before the repair stage was whole,
and no cell on it had changed. A new stage after the repair stage
(``flow/common/open_nets.tcl``) extracts the routed database, lists the
partly annotated nets, frees their wires and routes them again. Its first
session routed the trunk's wide wires on the default guides and was stopped
ten minutes into its first iteration at 487 violations; the second lifts
the guides onto M6 and M7 first (commit 2989b48).

The second session routed ``clk_trunk_8`` alone, from 487 violations after
its first iteration to none after its sixth (about 35 minutes). Extracted
again with the flow's constraints: -56.1 ps setup and -0.3 ps hold, against
-19.2 and -12.3 ps on the database with the open net, whose clock beyond the
open was not timed as built.

Sign-off at 2989b48 gave SIGNOFF FAIL with 23 checks passing, parasitics
and LVS among them. Routing failed on one M6 spacing violation between the
trunk net ``clk_trunk_9`` and ``u_collector/_02189_`` at (192.7, 390.3 um),
which the detailed router did not count; the sign-off notes that it holds
nets with a non-default rule to the LEF's spacing. The repair stage's route
made it (traced below). Open: drc, slack, clocks, electrical, levels and record.

==========================  ==========================  ==========================
Sign-off item               E10                         E11
==========================  ==========================  ==========================
setup at SS                 -39.6 ps, 173 endpoints     -45.6 ps, 189 endpoints
TNS at SS                   -3.41 ns                    -4.37 ns
hold (func, FF)             met                         -0.3 ps, 2 endpoints
hold (shift)                met                         -0.3 ps (FF), 2 endpoints
port register skew (SS)     77.1 ps, 5 of 765           42.4 ps, met
clock slew (TT)             90.6 ps, 1 pin              76.5 ps, 13 pins
slew over 0.32 ns (SS)      15 pins, worst 0.360 ns     1 pin, 0.323 ns
slew at the lane inputs     not checked                 within 100 ps
ports without a buffer      265                         265
IR drop (estimate)          1.79% VDD, 1.57% VSS        1.79% VDD, 1.57% VSS
router violations, DRC      0, 26 M4.W.3                1 (sign-off), 14 M4.W.3
==========================  ==========================  ==========================

The worst setup endpoints are again the north lanes' ``page_in``. The new
clock slew misses are on the ring reset tree's registers
(``u_ring_reset.spine_reset_n[0]`` the worst), which no change of this run
aimed at; they are traced below. Own checks on E11 and lane run 27: scan
shift on all 18 cluster chains, the four-state reset, the latencies, the
SLVT share, the outline and the SRAM pin pads pass. Flat timing fails at
-70.2 ps setup (TNS -11.2 ns, now on ``page_in`` into lane 3's page
registers) and -0.9 ps hold (TNS -2.8 ps) at FF. The IR sum passes at 2.289%.

Report lines
------------

::

  [INFO RSZ-0034] Found 189 slew violations.
  [INFO RSZ-0038] Inserted 399 buffers in 188 nets.
  Clock sinks: 1 clock pins moved to a nearer leaf, 2 new leaves
  Clock branches: repeater clock_repeater_2 on clknet_2_0_0_clk_local_0 to clock_sink_leaf_2, 132.8 um
  Clock balance: 81 delay buffers
  ECO before repair
  worst slack max -48.48
  worst slack min -13.96
  ECO after repair
  worst slack max -19.18
  worst slack min -12.30
  fail SS: 1 of 33559 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_8
  fail opens: 1 of 33593 nets open: clk_trunk_8 (clk_trunk_buffer_8/Y on M1 at 185.960 237.834 um does not reach clk_trunk_buffer_9/A)
  Open nets: 1 (clk_trunk_8)

Stage times: synthesis to the tree 12 minutes, global route and its
repairs 8, detailed route 52, repair stage 41, open nets 38, final and
GDS 7.

Misses traced on the E11 databases
----------------------------------

The four misses were traced afterwards with the timer and the router's own
check on the databases of this run, and fixed in the flow. None of the
fixes has been through a detailed route yet.

*Clock slew.* The ring tree of row 0 (``ring_clk_local_0``) has 24 sinks,
too few for the tree builder's sink clustering, so it has no leaf buffers
and the two nets of its H-tree's last level drive the registers. One of
them, ``clknet_1_1__leaf_ring_clk_local_0``, went from its BUFx12f at
(196.1, 73.8 um) down to the ring reset synchronizer at the south edge
(72.7 and 74.1 um away) and up to the ring root's ``lane_ring_in`` and the
ring reset registers (43.7 to 54.2 um away). Global routing keeps only the
nets above the leaves on the clock layers, so its 156.6 um of wire went on
M2 (44.2 um) and M3 (112.3 um), 5.66 kohm and 23.4 fF, and 13 of its 14
clock pins read 66.5 to 76.5 ps at TT. The tree stage's check of far clock
pins read only the sink clustering's leaf nets (``clknet_leaf_*``), and its
branch repeater starts at 100 um. The check now reads the H-tree's last
level too where it drives clock pins, later far pins share a leaf that it
adds (``cts_finish.tcl``), and its reach is 40 um instead of 50. Every
clock pin of E11 within 40 um of its leaf met the limit. The tree stage
and the global route stage were run again with these changes on E11's
placement, in a trial of its own:

=============================================  ================  ================
Tree stage and global route                    E11               trial
=============================================  ================  ================
clock pins moved, new leaves                   1, 2              17, 7
delay buffers                                  81                80
worst clock pin slew at TT, global route       99.0 ps           43.9 ps
clock pins over 50 ps at TT, global route      14                0
worst ring_clk pin slew at TT, global route    99.0 ps           23.9 ps
setup, hold after the route repair             -27.1, +8.0 ps    -26.8, +8.0 ps
=============================================  ================  ================

The slew figures were read in a session of their own with TT views and
global-route parasitics, which gave 99.0 ps for the pin where sign-off
read 76.5 ps. With a reach of 50 um the trial left pins 44 to 50 um from
their leaf on the same net at 65 to 74 ps.

*Hold.* The path launches on row 2's tree and captures on row 1's, whose
trunk passes ``clk_trunk_8``. The repair stage leaves hold at its 5 ps
margin: its hold repair ended at +5.3 ps, and on its database with the
sign-off's FF views the path had +5.7 ps. The open-nets stage then routed
``clk_trunk_8`` again, on 120.8 um of M5 outside its M7 guide, where the
detailed route had put 111.5 um of wide M7, and at FF row 1's clock reached
``lane_bank[9]`` 5.4 ps later. Hold on the cluster is now repaired to 8 ps
(``cluster_ECO_SETTINGS``). Before its repair, the stage's database had 56
endpoints under 5 ps at FF and 126 under 8 ps.

*Slew.* ``u_distributor/place26560`` (BUFx3) drives an OA22 beside it and
``place26559/A`` 135.2 um north. On the repair stage's database that pin
read 315.0 ps at SS, and the stage held pins to the Liberty limit of
320 ps. Its own route changed the wires beside that net (whose route stayed
as it was), its wire capacitance rose from 27.7 to 28.3 fF, and sign-off
read 323.1 ps. The constraints that
the repair stage reads now limit slew to 304 ps (``route_repair.tcl``),
which the trial's global route stage wrote into ``5_1_grt.sdc``. Before its
repair, the stage's database had 36 pins over 304 ps and 14 over 320 ps.

*Spacing at the trunk.* ``u_collector/_02189_`` got its M6 segment at
y = 390.288 um in the repair stage's route. It runs 0.032 um below the
0.16 um wide M6 stub where ``clk_trunk_9`` drops from M7 towards
``clk_gates_buffer_1``, against 0.072 um for wide M6 wires in both the LEF
and the trunk's rule. Both nets are the same before and after the open-nets
stage, and ``clk_trunk_9`` had not been routed again, so neither that stage
nor the lifted guides made it. The router's own check on a 6 by 4 um window
around it counts nothing on ``6_final.odb``, nothing with the trunk's rule
taken off, and the violation once the wide segments of ``clk_trunk_9`` are
drawn as rectangles, as the sign-off's layout has them. After the detailed
route, every wide segment of the trunk nets is now drawn as a rectangle of
its own net (``trunk_shapes.tcl``), so the later routes see it. With all
253 drawn, the router's check over the spine (x from 150 to 225 um) finds
that one violation and no other on M6 or M7 at a trunk net, and extraction
gives every trunk net the same resistance and capacitance as before.

*The open trunk net.* The repair stage's route began with 3 Rect Only
violations on M7 and kept them through its 16th iteration. Its 17th to
19th cleared them while M7 wire fell from 14,856 to 14,655 um and the M6 to
M7 vias from 1,042 to 1,012, and it ended with no violation and
``clk_trunk_8`` open. The router counts no open, and ``design_is_routed``
passes a net that has any wire. The log does not name the nets of the
three violations.

Not done
--------

Which nets the repair stage's route found at Rect Only, and why it opened a
trunk net that it had no reason to change, is not known; the lane has no
open-nets stage yet. The trunk net that the open-nets stage routed again
landed on M5 and moved its rows' clocks after the last timing repair, which
the 8 ps hold margin covers for E11's shift alone. The lane clock pins on
``clk_trunk_9`` read up to 59.7 ps at TT in E11, within the limit by 0.3 ps,
and no change here moves them. The north lanes' ``page_in`` needs the lane's
budget widened and the lane rebuilt. The repair stage times the functional
constraints alone, so shift-mode hold after it is not repaired.
