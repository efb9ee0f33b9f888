Cluster runs E6 to E8: repair on the global route
=================================================

E6 and E7 build the cluster on the tree views of lane run 24
(``LANE_VIEW_STAGE=cts``), 8 threads, the outline of RTL freeze and the
trunk of runs/cluster_trunk_first.rst. E6 read the views of run 24's first
tree, E7 those of the tree built with no path from scan_en. Neither was
routed in detail, so the cluster's sign-off figures in the README are still
C11's. The lane views give a lane ``clk`` insertion of 327.5 ps at SS and
217.5 ps at FF in both runs.

The tree stage's figures are not the routed ones
------------------------------------------------

===========================================  ========  ========  ============
E6                                           Setup     Hold      Hold buffers
===========================================  ========  ========  ============
tree stage's report (placement parasitics)   -60.2 ps  -75.5 ps  1,496
global route read back with its guides       -20.7 ps  -36.4 ps
===========================================  ========  ========  ============

The second row comes from a separate timing run on E6's global-route
database (``estimate_parasitics -global_routing``), with the same
constraints.

Placement parasitics take every clock wire as M5, and each trunk stage
(``BUFx16f_ASAP7_75t_L`` and about 121 um of wire) came out at 85 to 112 ps
at SS. Read back from the global route, with the trunk's guides lifted onto
M6 and M7 (65 to 72 guides of 32 nets), the same stages take about 38 ps.
The tree stage's repair therefore works on figures far from the routed
ones, and the cluster's global-route stage had no repair of its own
(``SKIP_INCREMENTAL_REPAIR``), because the stock repair runs before the
trunk's guides are moved.

In the same timing run the trunk reaches the row 3 lane ``clk`` pin
(``u_lane_7``) at 308.6 ps at SS with the early derate, through the mux and
eight trunk buffers of 28 to 48 ps each, and a spine register of row 0
(``u_collector/first_select[4]``) at 727.5 ps with the late derate, after a
local root, six delay buffers and four tree levels. Review item CT-6 asked
for the trunk with extracted parasitics against about 300 ps; these
global-route figures put it there, but no extracted figure exists yet.

A separate OpenROAD run after the global route (``flow/dict_cluster/route_repair.tcl``)
now reads the stage's database back, with the route taken from its guides,
and repairs design rules (25% slew and 15% capacitance margin), setup and
hold there. Tried on a copy of E6's database, it took setup from -20.7 to
-12.3 ps and hold from -36.4 to -19.9 ps.

What is left
------------

E7 ran the same way with that run in the flow:

===========================================  ========  ========  ========
E7, flow's view                              Setup     Hold      TNS
===========================================  ========  ========  ========
after the tree (placement parasitics)        -69.3 ps  -76.9 ps
global route, before its repair              -28.8 ps  -34.5 ps  -856.0
after the repair                             -14.4 ps  -18.9 ps  -75.0
===========================================  ========  ========  ========

The worst setup paths end in the collector's grant logic
(``u_collector/entry_reserved[10]``, ``bank_free[2]``, ``outstanding[18]``),
from lane 0's ``res_out_request``, which reaches the grant logic with no
register in the spine, as the record of cluster runs E1 to E5 shows.

The worst hold misses are the page bus inputs of the two north lanes
(``u_lane_3`` and ``u_lane_7``, ``page_in``), which take the bus straight
from the cluster's pins. The cluster's input budget counts from the spine's
mean register arrival, and the lane's from its own. The trees are balanced
at SS, where the spine's registers come one lane insertion after the lane
pins; at FF the spine's delay chains (``BUFx4_ASAP7_75t_L``, 25.6 ps at SS,
13.3 ps at FF) shrink more than the lane's insertion (327.5 to 217.5 ps),
so the spine's registers come about 46 ps before the lanes' (u_lane_7 in
E6), and a page bus input with no delay misses hold by that much less the
lane's own path. The page bus nets are kept from repair (``page_bus.tcl``);
the run opens the input nets and adds the kit's smallest hold buffer
(``HB1xp67_ASAP7_75t_L``) ahead of each short lane input, one at a time,
and takes out any that costs setup. In E7 it added 99 cells and took out
51, and the inputs left at -18.9 ps have no setup slack for another cell.
A lane budget that lets ``page_in`` arrive before the lane's mean clock by
the spine's early margin at FF would move that delay into the lane, where
the register's setup has room. That needs a new lane run.

E8 on the final views of lane run 24
------------------------------------

E8 is the first cluster run on the views of a routed lane of the new
outline, lane run 24's final database, with the flow of commit 58f350a. The
views give a lane ``clk`` insertion of 321.0 ps at SS and 201.5 ps at FF.

========================================  =========  ========  ===========
E8, flow's view                           Setup      Hold      Setup TNS
========================================  =========  ========  ===========
after placement                           -115.7 ps  -42.8 ps  -5,119.1 ps
after the tree (placement parasitics)     -177.5 ps  -21.1 ps
global route, before its repair           -204.0 ps  -2.0 ps   -11,819.1 ps
after two rounds of repair                -158.2 ps  +8.1 ps   -10,014.1 ps
========================================  =========  ========  ===========

The worst setup endpoints are the ``rst_n`` pins of the north lanes
(``u_lane_3`` at -158.2 ps, ``u_lane_7`` at -152.6 ps), ``u_lane_7``'s
``scan_in[0]`` (-127.3 ps) and the collector's ``bank_owner`` registers
(-111.9 ps). The routed lane's view asks for 106.1 ps of hold at ``rst_n``,
because the lane's reset synchronizer sits among the output queue's
registers west of the heap, whose clock came 105 ps after the mean in run
24. The tree stage's hold repair (1,605 buffers) then delays the reset
route to the far lanes. Run 25's buffers for tree loads across a macro
address that clock. The north lanes' ``page_in`` hold, E7's worst miss, was
met after the repair (52 hold buffers, no delay cell of its own needed).

The first repair run stopped with GRT-0228 (an edge usage of 65535)
during setup repair, after a rebuffered net's route could not be restored
from its guides (GRT-0304). Setup repair in that run now sizes and
swaps cells only, and E8's grt stage was run again with it.

The detailed route of E8 ended with no violation in 54 minutes on 8
threads (29.4 GB peak), and the final stage wrote its database, netlist,
SPEF and merged GDS. Its final netlist then proved unusable for the
netlist checks: the trunk script gave each trunk and local root buffer the
name of the net that it drives (``clk_trunk_13`` is both), so the netlist
simulations stopped at compile, and in the SPEF a node such as
``ring_clk_trunk_30:47`` reads as a pin of the buffer. 67 clock nets, the
trunk's and the local roots', were left short of parasitics in flat timing
and in sign-off's parasitics check. The buffers are named apart from their
nets from commit 6290a8b, which E8 does not include.

``make flat-timing`` on E8 with lane run 24, both with those clock nets
short of parasitics, so the figures are estimates: setup -266.3 ps at SS
(TNS -132.8 ns), hold -5.5 ps at FF (TNS -1.2 ns). The worst setup paths
across a block edge are ``scan_in[6]`` to lane 3's first scan flop
(-266.3 ps), the spine's reset register to the north lanes' ``rst_n_q``
(-163.6 ps) and a station to lane 7's input queue (-145.1 ps). C11 with
lane run 19 read -287.3 ps and -123.5 ps.

Report lines
------------

From the flow logs of E6 and E7::

  Lane clk insertion at WC: 327.5 ps (dict_lane_slow.lib)
  Lane clk insertion at BC: 217.5 ps (dict_lane_fast.lib)
  Clock balance: 35 delay buffers
  Clock balance: every tree within 13 ps of its target
  [INFO RSZ-0032] Inserted 1438 hold buffers.
  worst slack max -69.3
  worst slack min -76.9
  Clock trunk: 65 guides of 32 nets lifted onto M6 and M7
  Total         18579219       1712938            9.22%             0 /  0 /  0
  Route repair: 264 page bus input nets opened to hold repair
  Route repair: 99 delay cells ahead of lane inputs, 51 taken out for setup
  worst slack max -14.4
  worst slack min -18.9

From E8::

  Lane clk insertion at WC: 321.0 ps (dict_lane_slow.lib)
  Lane clk insertion at BC: 201.5 ps (dict_lane_fast.lib)
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (323, 767) usage=65535 limit=3300
  Route repair after round 2
  worst slack max -158.2
  worst slack min 8.1
  [INFO DRT-0199]   Number of violations = 0.
  FAIL parasitics: 67 loaded nets short of parasitics {clk_local_0/Y short of some loads} ...
  FAIL setup slow: WNS -266.3 ps, TNS -132754.8 ps
  FAIL hold fast: WNS -5.5 ps, TNS -1188.1 ps
