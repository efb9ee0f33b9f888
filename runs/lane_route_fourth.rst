Lane runs 22 and 23: via stacks under the wide straps, and the output queue
===========================================================================

Run 21 overflowed in global routing over the two front macro columns. Run 22
thinned the via stacks under the columns' wide straps and still overflowed.
Most of its overflow came from the output queue, which run 23 holds beside
its ports. Run 23 met setup and hold after the tree, and its global route
still did not converge, because of the buses that cross the east column's
table banks. Both runs use 8 threads and the outline of RTL freeze, and
neither reached detailed routing, so every lane sign-off figure in the
README still comes from run 20.

Via stacks under the wide straps
--------------------------------

pdngen joins every M5 strap to every rail that it crosses. Under the wide
strap pairs (0.504 um at 1.344 um) these M2 to M5 stacks stood in every row
of the columns, 5,889 a net, each with an M3 fill shape. Run 22 keeps only
the stacks that the rails need (``flow/dict_lane/pdn_thin.tcl``): each rail
keeps the fewest that leave no point of it more than 6 um from a stack,
counting the narrow straps' stacks, and each wide strap keeps its lowest and
highest stack, so that both nets stay in one piece. The floorplan check
passed (``check_power_grid`` on VDD and VSS), with 850 of 5,889 stacks kept
on VDD and 848 of 5,811 on VSS. A rail of M1 and M2 fed at one end over 6 um
drops about 0.8 mV at the lane's mean current, an estimate from the layer
resistance of the platform's RC file, not from an analysis.

Global routing of run 22
------------------------

Run 22 placed at -22.7 ps and ended the clock tree stage at -47.0 ps setup
and +8.0 ps hold in the flow's view. Its global route was still in extra
iterations after 30 of them and a restart, and was stopped without a
report. To find the
cause, the placed and clock-tree databases were routed globally with three
extra iterations and the trees' non-default rules removed, which is quick
and comparable between runs:

========================================  ========  ========  =========
Database (quick global route)             M2 use    M4 use    Overflow
========================================  ========  ========  =========
run 20, after the tree                    185,350   120,586   2,629
run 22, after the tree                    227,529   154,520   5,840
run 22, after the tree, no wide straps    227,919   153,391   5,528
run 22, placed                            222,058   147,568   4,332
run 23 trial, placed, queue region        172,913   116,080   1,317
========================================  ========  ========  =========

Removing the wide straps and every via under them changed the overflow by
5%, so the grid is no longer the cause. Run 22's horizontal demand was a
quarter above run 20's, and 5,278 of its 5,399 horizontal overflow units lay
in cells with no horizontal capacity, over the heap, the index buffer and
the east table banks. The nets there were mostly the output queue's, the
stash's and the confirm unit's. Global placement had spread the output
queue (3,670 cells) evenly from x = 0 to 80 um, against 0 to 45 um in run
20, so that its entries sat on both sides of both front columns at the
height of its result ports (y = 126 to 132 um), where the heap and the
index buffer leave no gap.

Run 23 puts the output queue in a placement region west of the west column
(x = 2.7 to 19 um, y = 88 to 184 um, ``flow/dict_lane/place_regions.tcl``).
An exclusive region, and one that reached the die edge, failed detailed
placement (DPL-0036), because the port buffers that placement adds later
belong to no group and could not be placed beside their ports. In the trial
placement the queue lies between x = 0 and 20 um and the quick global route
falls to 1,317 units, half of run 20's. What remains lies over the heap,
on the queue's input bus from the back end.

Three other trials were not kept. Adding the gap under the heap to the
region failed detailed placement (DPL-0008, six cells outside the region),
and so did a region in the hash channel (x = 37.8 to 56.1 um, y = 70 to
130 um, three cells outside).
Moving the heap to the north edge, with the queue in the rows it freed,
gave 2,820 units in the quick route, twice the region alone.

Run 23
------

=============================  =========  ===========  ======
Stage (flow's view)            Setup      TNS          Hold
=============================  =========  ===========  ======
run 22, placement              -22.7 ps   -2,295.8 ps  -10.6
run 22, after the tree         -47.0 ps                 8.0
run 23, placement              +15.5 ps   0            -12.4
run 23, after the tree         +1.7 ps                  8.0
=============================  =========  ===========  ======

Run 23 placed with no failing setup endpoint in the flow's view, and the
tree stage kept setup and hold met. The tree
stage placed 53 clock gates at their groups and moved 147 flops off macro
sides.

Its global route with the flow's settings again ran 30 extra iterations
without converging, with about 6,600 units left at iteration 20. The
overflow now lay over the east column's table banks (x = 50 to 70 um, y =
0 to 80 um), on the merge output entries, the queue's input bus and the
stash match lines, which cross the column in the 2.16 um gap between the
banks. The tree builder's nets carry double spacing there. With the rules
taken off the clock nets before global routing (``global_route.tcl``) the
overflow fell to 3,131 units at iteration 5 and about 1,300 from iteration
10 on, still over the banks, and the run was stopped at iteration 21.

What is left is capacity across the east column. The bank gap carries
about 45 M4 and 55 M2 tracks for every bus between the hash channel and
the merge region below y = 87 um. The next run should widen the gaps
between stacked banks, or move the banks' east-west traffic into the big
gap at y = 87 to 100 um, and be judged by the quick route of its placement
before the tree is built. A clock change that puts lane clock nets on M2
(``MIN_CLK_ROUTING_LAYER``) was also tried and gave the same overflow to
the unit, so it was not kept.

Clock tree edge leaves
----------------------

A change that gives the page bus registers at each edge leaves of their own
was tried on run 21's placement. The leaves came out between -29.0 and +83.7
ps from the mean, against the specification's 47.2 ps limit, because no tree
net near the edges arrives early enough. It was not kept. On run 22's tree,
without it, the page bus registers are 28 to 33 ps after the mean in the
flow's estimate.

Report lines
------------

From the flow logs of runs 22 and 23 (floorplan, placement, tree and global
route stages)::

  VDD: 48 wide straps, 1116 rails; kept 850 and removed 5039 via stacks under the wide straps
  VSS: 48 wide straps, 1118 rails; kept 848 and removed 4963 via stacks under the wide straps
  PASS supplies: VDD and VSS pass check_power_grid, every supply pin connected
  Placement region: 3826 output queue cells in 2.7 88 19 184 um
  worst slack max 15.5        (run 23, placement)
  worst slack max 1.7         (run 23, after the tree)
  worst slack min 8.0
  Global route: non-default rules taken off 121 clock nets
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_front\/u_stash\/g_entry\[21\].entry_clk
