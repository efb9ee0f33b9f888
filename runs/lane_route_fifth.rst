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
runs/lane_route_fourth.rst), gave 2,974 units: about 1,500 over the heap,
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
repair had just made. That repair now runs in a session of its own after
the stage (``flow/dict_lane/route_repair.tcl``), which reads the route back
from the database. Run 24's global route had no overflow (M2 31%, M3 51%,
M4 20%, M5 41% of the derated tracks), and the session took setup from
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
stage stamp written by hand, outside the repository, rather than routed a
second time.

Repair stage on the routed lane
-------------------------------

The repair stage (``lane-eco``) read the routed lane with parasitics
extracted in a session of its own: setup -62.4 ps at SS (TNS -13,349.6 ps,
979 endpoints) and hold -3.6 ps at FF, in the flow's view, against -2.8 ps
and +3.8 ps with global-route parasitics. The slew misses of the global
route were still there (``u_back/_5310_`` at 646 ps, the register-tree leaf
inputs at up to 393 ps). Its repair reached +5.2 ps setup with 46 resized
cells and +5.0 ps hold with 44 buffers, no endpoint needed a delay cell of
its own, and 221 nets were to be routed again with 50,813 cells held. The
detailed route then stopped with DRT-1231 (no access point for the scan
enable pin of ``u_front/u_crc/first_key[61]``, a cell the repair had not
touched), as the sign-off tool's notes on closing describe for ECO routes.
The remedy given there, destroying those nets' wires too and routing
again, is not in ``eco.tcl`` yet, so run 24 has no final database, GDS or
sign-off run.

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
