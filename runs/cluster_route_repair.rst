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

The second row comes from a separate timing session on E6's global-route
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

In the same session the trunk reaches the row 3 lane ``clk`` pin
(``u_lane_7``) at 308.6 ps at SS with the early derate, through the mux and
eight trunk buffers of 28 to 48 ps each, and a spine register of row 0
(``u_collector/first_select[4]``) at 727.5 ps with the late derate, after a
local root, six delay buffers and four tree levels. Review item CT-6 asked
for the trunk with extracted parasitics against about 300 ps; these
global-route figures put it there, but no extracted figure exists yet.

A session after the global route (``flow/dict_cluster/route_repair.tcl``)
now reads the stage's database back, with the route taken from its guides,
and repairs design rules (25% slew and 15% capacitance margin), setup and
hold there. Tried on a copy of E6's database, it took setup from -20.7 to
-12.3 ps and hold from -36.4 to -19.9 ps.

What is left
------------

E7 ran the same way with the session in the flow:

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
the session opens the input nets and adds the kit's smallest hold buffer
(``HB1xp67_ASAP7_75t_L``) ahead of each short lane input, one at a time,
and takes out any that costs setup. In E7 it added 99 cells and took out
51, and the inputs left at -18.9 ps have no setup slack for another cell.
A lane budget that lets ``page_in`` arrive before the lane's mean clock by
the spine's early margin at FF would move that delay into the lane, where
the register's setup has room. That needs a new lane run.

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
