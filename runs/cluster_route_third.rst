Cluster trial E9a: the misses of E8 taken at their causes
=========================================================

Cluster run E8's sign-off (runs/cluster_route_repair.rst) left five groups of
functional setup misses and two electrical items. Each was traced to its
cause in E8's routed database and sign-off reports, and the fixes were
judged together in trial E9a, built to its global route and the repair
after it. E9a ran from synthesis on commit 75415de's flow files, with 4
threads, on the final database of lane run 24 as the lane view
(``LANE_VIEW_ODB``, with run 24's SPEF for its parasitics). The lane run of
the release is run 25, so E9a's figures are global-route estimates on a lane
view that the release does not use; they judge the fixes, and the release's
sign-off run gives the figures that count.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - E8 sign-off miss (SS)
     - Cause found
     - Fix
   * - 143 collector endpoints, worst -128.6 ps, all from lanes 0 and 4
     - The south pair's requests and results entered the grant logic in the lane's own cycle. The lane's
       450 ps output budget and about 200 ps of wire left the grant logic about 250 ps of the 490 ps it
       takes.
     - Every pair passes one station (commit d39fd80, reviewed in the *Maxixe-DICT design review*,
       section South pair station and reset tree).
   * - ``rst_n`` of lanes 2, 3, 6 and 7, worst -96.2 ps
     - Synthesis merged the reset tree's equal registers: one register at the south end drove all eight
       lanes through a 430 um buffered wire.
     - Each register of the tree is a block of its own with ``keep`` (commits 4bcbaeb and 348d0c7); the
       flow's netlist holds all 19 registers of the core reset, and placement puts each lane's register in
       its row.
   * - ``scan_in`` and ``scan_out`` of lanes 2, 3, 6 and 7, worst -185.7 and -91.4 ps
     - Their pins were at the south end, about 900 um from the lanes.
     - The 16 pins are at the spine's north end (commit 1625dd5).
   * - ``res_out_data`` outputs, worst -78.9 ps
     - The collector's result registers were placed with the collector, 230 to 430 um north of their
       ports.
     - The registers are held within 40 um of the south edge during global placement (commit f9babf9).
   * - shift-mode hold at ``rst_n`` and ``ring_rst_n``, -80.5 and -72.8 ps
     - The shift constraints timed the asynchronous reset pins as data inputs.
     - The functional constraints' hold exception, with its reason, in shift mode too (commit 5782850).
   * - 529 ports meeting logic with no buffer
     - The page bus ports were kept from port buffering, and port buffering leaves out ``test_mode``,
       which the constraints hold by case analysis.
     - ``page_out`` ports buffered, ``test_mode`` buffered at its pin (commit 75415de). ``page_in`` stays
       direct; see below.

Results after the global route's repair
---------------------------------------

Figures from a timing run on E9a's global-route database
(``estimate_parasitics -global_routing``), SS for setup and FF for hold,
against E8's sign-off figures for the same endpoints.

======================================  ==============  ==================
Endpoint                                E8 sign-off     E9a global route
======================================  ==============  ==================
from ``u_lane_0/res_out_request``       -128.6 ps       +321.5 ps [#]_
``u_lane_3/rst_n``                      -96.2 ps        +428.6 ps
``u_lane_3/scan_in[0]``                 -185.7 ps       +294.7 ps
``scan_out[6]``                         -91.4 ps        +446.5 ps
``res_out_data[96]``                    -78.9 ps        +380.2 ps
worst hold                              -0.6 ps         +8.0 ps
======================================  ==============  ==================

.. [#] E8's path ended in the grant logic (``bank_owner[22]``); E9a's ends at the south pair's
   station register, and no path from the station misses.

After the repair, setup misses only at 86 ``page_in`` endpoints of the north
lanes (``u_lane_3`` and ``u_lane_7``), worst -32.3 ps, TNS -1,394.8 ps. No
other endpoint misses setup, none misses hold, and no pin is over the slew
limit in the same timing run. The global route had no overflow.

The page bus inputs
-------------------

With a port buffer on every ``page_in`` port, the first E9a global route gave
the same -32.3 ps at the same endpoints, 19 ps of it in the buffer. Without
it the miss stays at -32.3 ps: the input budget counts from the spine's mean
register arrival, which at this stage is about 85 ps after the lanes'
registers (the row 3 lane ``clk`` pin at 312 ps at SS plus the lane's 321 ps
insertion, against 717.9 ps at the reference register). In E8's sign-off the
same skew was about 50 ps and ``page_in`` met setup by 11.9 ps, so a port
buffer's 19 ps would turn it into a miss. ``page_in`` therefore stays direct,
and its 264 ports stay in the port-buffer check's list until the spine's
trees are balanced to the lanes on routed parasitics rather than at the tree
stage.

The tree balance stopped
------------------------

E9a's first tree stage stopped in the balance with a Tcl error (an empty
mean). The balance took each tree's lane pins from its root buffer's input
net, and the tree builder's clock-net repair had put a buffer
(``max_length28441``) on row 2's tap, which left that net no lane pin. The
balance now takes the two lane clock pins nearest a tree's root buffer in
height, and a tree with no arrival stops the stage with its name
(``FLW-0051``).

Report lines
------------

From E9a's first tree stage, and its global route read back in a timing run::

  Clock balance pass 0: clk_local_1, 1211 sinks at 694.7 ps, target 838.5 ps, deficit 143.8 ps
  Error: cts.tcl, 90 can't use empty string as operand of "+"
  [ERROR FLW-0051] Clock balance: tree clk_local_2 of clk has no arrival at WC (0 lane pins, 1642 sinks)
       2   27.9   20.1   28.6  374.1 ^ max_length28441/Y (BUFx16f_ASAP7_75t_SL)
  u_lane_7/page_in[106] (dict_lane)    1229.01 1261.29  -32.28 (VIOLATED)
  u_lane_3/rst_n (dict_lane)           1252.43  823.83  428.60 (MET)
  u_lane_3/scan_in[0] (dict_lane)      1231.41  936.75  294.66 (MET)
  res_out_data[96] (output)            1260.15  879.96  380.19 (MET)

The FLW-0051 line is from the run with the stage's new message, before the lane pins were found by
height.

Not run
-------

E9a was not routed in detail and has no sign-off run. Its lane view is run
24's, not the release's run 25. The scan chains, four-state reset and
latencies were not simulated on its netlist.
