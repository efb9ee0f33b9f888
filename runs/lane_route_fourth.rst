Lane runs 22 and 23: via stacks under the wide straps, and the output queue
===========================================================================

Run 21 overflowed in global routing over the two front macro columns. Run 22
thinned the via stacks under the columns' wide straps and still overflowed.
The cause turned out to be the placement of the output queue, which run 23
holds beside its ports. Both runs use 8 threads and the outline of RTL
freeze.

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
iterations after 30 of them and a restart, and was stopped. To find the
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

Clock tree edge leaves
----------------------

A change that gives the page bus registers at each edge leaves of their own
was tried on run 21's placement. The leaves came out between -29.0 and +83.7
ps from the mean, against the 47.2 ps limit, because no tree net near the
edges arrives early enough. It was not kept. On run 22's tree, without it,
the page bus registers are 28 to 33 ps after the mean in the flow's
estimate.
