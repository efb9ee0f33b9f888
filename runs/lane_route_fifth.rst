Lane run 24: the east column's banks on its outer side
======================================================

Run 23's global route did not converge over the east column's table banks.
Run 24 moves those two banks to the column's outer side, and takes scan_en
and the output queue's placement region out of the repairs after
placement. Both use 8 threads and the outline of RTL freeze.

Where the overflow came from
----------------------------

Run 23's placement, routed globally with three extra iterations and the
clock trees' non-default rules removed (the quick route of
the record *Lane runs 22 and 23*), gave 2,974 units: about 1,500 over the heap,
on the output queue's input bus and the back end's glue to it, and about
1,500 over the east column's banks. The nets over the banks belonged to the
lookup unit (621 units), the stash (589) and the confirm unit (60), whose
cells lay on both sides of the bank column: the banks are half as wide as
the index buffer above them, and the strip of rows that they left between
themselves and the merge unit (x = 65.6 to 73.9 um, y = 0 to 100 um) held
about 380 lookup, 380 stash and 780 confirm cells. Their nets crossed the
column in the 2.16 um gap between the banks.

Three floorplans were placed and routed the same quick way:

=====================================================  ========  ==========================
Floorplan                                              Overflow  Where
=====================================================  ========  ==========================
run 23: banks on the channel side of both columns      2,974     heap, east banks
both columns' banks on the outer side                  3,971     west banks (2,100), heap
as above, with 6.48 um between stacked banks           4,084     west banks (2,300), heap
east banks on the outer side, west banks as before     1,559     heap (1,250), west banks
=====================================================  ========  ==========================

With the west banks on the outer side, the rows behind them were cut off
from the rows along the spine edge, and the input side's nets crossed the
west column instead. The last floorplan keeps the west banks on the channel
side and puts the east banks on the outer side, so the channel is 28.9 um
wide beside them. Routed with 30 extra iterations, its placement reached no
overflow at iteration 10. Its placement ended at +0.6 ps setup with no
failing endpoint in the flow's view (``flow/dict_lane/floorplan.tcl``).

scan_en in the repairs
----------------------

The flow's constraints leave scan_en free and time it against both clocks,
with a 500 ps setup and a 0 ps hold budget; both sign-off modes hold it
constant. The first global route of run 24 had no overflow after 11
iterations, but its repair then worked on scan_en: setup -38.8 ps over
3,621 endpoints, all scan enable pins, and hold stuck at -70.4 ps on
``u_back/u_output_queue/credit_in``'s scan enable. It added 1,575 cells,
and detailed placement failed on 42 cells beside the output queue's region
(DPL-0036). With the hold checks from scan_en taken out, setup repair on it
still ran 13 minutes (-36.7 ps over 4,044 pins, -18.6 ps left), the cell
count rose from 45,607 to 48,324 during the timing repair, and detailed
placement failed on 160 cells, again around the region: the legalizer keeps cells of no group out of it, and the
repair's new cells on the queue's nets belong to no group.

The flow now sets no path from scan_en in the tree stage, the global-route
stage and the ECO (``flow/common/scan_enable.tcl``), and releases the
queue's region in the global-route hook, after placement has used it. The
enable tree is still buffered by design-rule repair, and the shift paths
into the scan inputs stay timed.

Global route and its repair
---------------------------

The stock repair inside the global-route stage then stopped with
GRT-0183 (heap underflow during 3D maze routing) on a net that design-rule
repair had just made. That repair now runs in an OpenROAD run of its own after
the stage (``flow/dict_lane/route_repair.tcl``), which reads the route back
from the database. Run 24's global route had no overflow (M2 31%, M3 51%,
M4 20%, M5 41% of the derated tracks), and that run took setup from
-57.3 ps to -2.8 ps (TNS -3.3 ps) and hold from -99.2 ps to +3.8 ps with
739 hold buffers, after 209 buffers for design rules. No endpoint needed a
delay cell of its own.

Two kinds of slew miss were left. Signal drivers in the back end near the
north edge (``u_back/_5310_`` and ``_6211_``, AO21 cells, up to 632 ps at SS
against 320 ps) fan out to the ping-pong buffers' write data 135 um apart,
and design-rule repair left them. The register tree's net
``clknet_4_8_0_clk_regs`` runs from its buffer at x = 37.9 um, east of the
heap, to seven leaf buffers at x = 1.7 um, west of it, beside the output
queue's ports, so its wire detours round the heap and the leaf inputs see
up to 405 ps at SS. The tree builder still groups sinks across a macro
column here; the leaf buffers need a driver on their own side.

Detailed route
--------------

The first detailed route of run 24 came down to 8 violations by iteration
30 and 6 by iteration 40, all at the pin edges of the heap (its south-east
corner, x = 36.7 um, y = 100 to 102 um) and of the index buffer, and then
spent about 20 minutes on each further iteration of its stubborn tiles. It
was stopped at iteration 43. The route now ends at iteration 30
(``DETAILED_ROUTE_END_ITERATION``), and the second route of run 24 ran 81.8
minutes on 8 threads (24.5 GB peak) and ended with 8 violations: two shorts
between net ``u_back/net12492`` and the heap's obstruction on M2 and M3 at
its south-east corner, four metal spacing and two end-of-line spacing
markers at the heap's and the index buffer's pin edges, and no antenna
violation. The repair stage's detailed route and sign-off's routing check
follow. The cause is pin access at the heap's corner next to the gap under
it, where the output queue's input bus turns west.

A later change to ``flow/common/hold_cells.tcl`` (commit 147b551, how a
taken-out cell is found), an input of the global-route stage, made the
stage run again. Its global route wrote a database with the same checksum
(``7290b39c3ac16f825ca1`` in the flow's log) and its repair gave the same
figures without adding a delay cell, so the detailed route was kept and its
stage stamp was written outside the flow rather than routed a second time.
A build from a clean checkout routes it in the stage as usual.

Repair stage on the routed lane
-------------------------------

The repair stage (``lane-eco``) read the routed lane with parasitics
extracted in an OpenROAD run of its own: setup -62.4 ps at SS (TNS -13,349.6 ps,
979 endpoints) and hold -3.6 ps at FF, in the flow's view, against -2.8 ps
and +3.8 ps with global-route parasitics. Its repair reached +5.2 ps setup
with 46 resized cells and +5.0 ps hold with 44 buffers, and 221 nets were
to be routed again with 50,813 cells held. Its design-rule repair found
only 2 of the slew misses (``EST-0027``: the routed nets have no estimated
parasitics, so repair_design falls back to wire-load models), and the AO21
drivers and the leaf buffer inputs west of the heap kept their slew.

Its first detailed route stopped with DRT-1231 (no access point for the
scan enable pin of ``u_front/u_crc/first_key[61]``, a cell the repair had
not touched). A second ``detailed_route`` in the same run, after the
wires of that pin's net (``net10174``, 65 pins) were removed, started from
the stopped route's 286 violations and held at about 294 for 40
iterations, so it was stopped. The route now runs in OpenROAD runs of its own
(``flow/common/eco_route.tcl``): the first stopped with DRT-1231 as before,
removed that net's wires and wrote the database back, and the second routed
past the pin. It came down from 1,190 violations after its first iteration
to 6 by iteration 20, then spent more than ten minutes on iteration 41
alone and was stopped. With the route ending at iteration 30, as the route
stage's does, the repair stage finished with 6 violations.

======================================  =========  ========  =============
Repair stage, flow's view               Setup      Hold      Setup TNS
======================================  =========  ========  =============
before (extracted parasitics)           -62.4 ps   -3.6 ps   -13,349.6 ps
repair run's own estimate               +5.2 ps    +5.0 ps
after its route, extracted again        -77.9 ps   -4.9 ps   -15,200.7 ps
======================================  =========  ========  =============

The repair run's estimate of its changed nets was far from their routed
figures, and the route of the changes made setup 15 ps worse than before
the repair. The final stage (fill, database, netlist, SPEF, GDS) took
207 s.

Sign-off of run 24
------------------

``make signoff-lane`` at commit 393dd31: SIGNOFF FAIL, 22 checks passed,
failed routing, ir and goals (the last two only because their pending rows
were no longer needed), open slack, clocks, electrical and record.

==========================  ==========================================  ======================
Check                       Run 24 at sign-off                          Limit
==========================  ==========================================  ======================
ir                          VSS 0.71% (4.94 mV), VDD 0.62% (estimate)   1%
drc                         0 markers of the deck's 258 rules           0
routing                     6 router violations (2 shorts)              0
goals                       die area 35,869 um2                         35,510 to 36,230 um2
slack, setup at SS          -77.9 ps, 913 endpoints                     0
slack, hold at FF           -4.9 ps, 1 endpoint (scan hop)              0
clocks, port skew           105.1 ps on 96 of 387 port registers        47.2 ps
clocks, slew at TT          127.7 ps on 44 pins                         60 ps
electrical, slew at SS      0.646 ns on 18 pins                         0.32 ns
==========================  ==========================================  ======================

The IR figure rests on the macros' power from their typical-only views, so
it is an estimate. The grid of runs 22 to 24 (wide straps over the macro
columns, via stacks thinned) meets the lane's share of drop; run 20's was
5.66%.

The worst setup path runs from ``u_back/u_merge/u_head_a/head[101]`` to
``u_back/u_merge/live_a``. Its data takes 884 ps from the clock pin, against
888 ps that the cycle leaves after uncertainty and setup, so the loss is
the clock's: the head register sits behind the merge unit's clock gate and
is clocked at 393.4 ps, and ``live_a`` on the ungated register tree at
311.6 ps (SS), 82 ps earlier. The gated branch has four tree levels below
the gate, and the ungated tree's root four delay buffers, and the two were
not balanced at the registers. The port
register skew has the same source at the west edge: the output queue's
registers are clocked up to 455.6 ps against the 350.5 ps mean, because
``clknet_4_8_0_clk_regs`` detours round the heap to reach their leaf
buffers. The remaining router violations lie at the heap's south-east
corner (two shorts of ``net14225`` with the heap's obstruction on M2 and
M3) and at the index buffer's pin edge on M4.

Report lines
------------

From the flow logs::

  Placed u_front/u_table.g_way\[2\].u_bank/u_macro at   65.580    0.576 R0
  Placed u_front/u_table.g_way\[3\].u_bank/u_macro at   65.580   44.736 R0
  worst slack max 0.6          (placement)
  Total          2666664        927761           34.79%             0 /  0 /  0   (quick route, 30 iterations)
  [ERROR DPL-0036] Detailed placement failed.
  [ERROR GRT-0183] Net u_back/u_sort_network/net12568: heap underflow during 3D maze routing.
  M2              676069        210792           31.18%             0 /  0 /  0
  M3              827958        425796           51.43%             0 /  0 /  0
  M4              684165        136638           19.97%             0 /  0 /  0
  M5              478467        196466           41.06%             0 /  0 /  0
  Route repair before
  worst slack max -57.3
  worst slack min -99.2
  [INFO RSZ-0038] Inserted 209 buffers in 112 nets.
  [INFO RSZ-0032] Inserted 739 hold buffers.
  Route repair: 0 delay cells ahead of hold endpoints, 0 taken out for setup
  Route repair after
  worst slack max -2.8
  worst slack min 3.8
  u_back/_5310_/Y                       320.00  632.08 -312.08 (VIOLATED)
  clkbuf_leaf_54_clk_regs/A             320.00  404.57  -84.57 (VIOLATED)
  [INFO DRT-0267] cpu time = 07:32:38, elapsed time = 01:18:00, memory = 20740.59 (MB), peak = 23965.59 (MB)
  violation type: Short
  	srcs: inst:u_front/u_confirm/u_heap/u_macro net:u_back/net12492
  	bbox = (36.3550, 100.1760) - (36.7000, 100.1790) on Layer M2
  [INFO ANT-0002] Found 0 net violations.
  ECO before repair
  worst slack max -62.41
  worst slack min -3.60
  tns max -13349.64
  ECO: 0 delay cells ahead of hold endpoints, 0 taken out for setup
  ECO: 50813 cells held, 221 nets to route again
  [ERROR DRT-1231] Pin u_front/u_crc/first_key\[61\]$_DFFE_PP_/SE does not have access point
  ECO: detailed route stopped at pins without access ({u_front/u_crc/first_key\[61\]$_DFFE_PP_/SE}); wires of 1 nets removed (net10174), to be routed by the next session
  [INFO DRT-0199]   Number of violations = 1190.
  [INFO DRT-0199]   Number of violations = 6.
  ECO after repair
  worst slack max -77.87
  worst slack min -4.88
  tns max -15200.74

From the sign-off run (``build/signoff/dict_lane``)::

  FAIL  routing      5 of 10 items passed, 811 s
  FAIL  ir           2 of 3 items passed, 616 s
  ir drop/VSS pass 0.70557 % (at most 1), 4.94 mV at clkbuf_4_8_0_clk_regs (38.232, 144.18)
  setup/func/SS fail -0.077874 ns (at least 0), u_back/u_merge/u_head_a/head[101]$_DFFE_PP_/QN to u_back/u_merge/live_a$_DFFE_PP_/D; 913 of 21779 endpoints miss
  port_skew/func/SS/clk fail 0.10511 ns (at most 0.04715), u_back/u_output_queue/res_out_data[12]$_DFFE_PP_/CLK at 0.4556, mean 0.3505
  SIGNOFF FAIL dict_lane (not signed off): 22 passed; failed: routing, ir, goals; open: slack, clocks, electrical, record
