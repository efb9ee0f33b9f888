Lane run 21: outline of RTL freeze and a grid over the macro columns
====================================================================

Run 21 adopts the outline derived at RTL freeze (154.656 x 231.930 um,
35,869 um2) and replaces the grid whose drop sign-off put at 5.66% in run
20. It was built from commit 465f6c8 with 8 threads and stopped at global
routing with overflow. No detailed route and no sign-off run were made on
it, so every lane sign-off figure in the README still comes from run 20.

Power grid
----------

Run 20's drop sat in each macro's V4 vias and M4 bars under one 0.12 um
strap (run record *Lane static IR drop on run 19*). A first try gave each
macro its own grid of wide straps, promoted to pins after pdngen. The
floorplan check then failed (``PSM-0069 Check connectivity failed on VDD``):
the macro straps met the core grid nowhere inside the lane, and sign-off's
grid check asks for each supply net in one piece. The grid that was run
instead puts 0.504 um strap pairs at 1.344 um over each macro column, full
height, and 0.216 um straps at 2.688 um between the columns, all in the core
grid. Straps stay under 0.64 um, the M6 width limit of the top's via stacks.
The resistor model of the IR analysis (run 19's loads, where the east
column's macros then stood 5.2 um further west) gave 1.14 mV on VDD and 0.94
mV on VSS at the worst macro and 5.45 mV at the worst cell, 0.78% of 0.7 V.
This is an estimate only: the model is not sign-off, and the loads are
typical-only SRAM views.

The lane's IR source points are now derived from its real M5 pins where the
top's M8 straps cross them (``make lane-ir-sources``, 1,360 points at the
26.880 um mesh pitch).

Global routing
--------------

============================  ================  =============  ==========================
Attempt                       Setup, placement  Hold buffers   Global route
============================  ================  =============  ==========================
21a: remap on the north edge  -9.4 ps           395            overflow, stopped
21: remap in the buffer gap   -14.7 ps          2,089          10,678 overflow, stopped
============================  ================  =============  ==========================

In 21a the remap register file's column of wide straps ran through the
merge logic, and the routing resources fell from run 20's (M3 1,060,894 to
846,480, M5 778,562 to 600,192) although the die grew. Run 21 moved the
remap into the 39 um gap of the buffer column. Before the tree, each of 53
clock gates was placed at its flops and 264 flops were moved off macro
sides. The tree stage's repair ended at -18.4 ps setup and +8.0 ps hold in
the flow's own view. Global routing still overflowed: after 25 extra
iterations 10,678 units over 5,187 cells, nearly all horizontal, 7,074 of
them in the west column and 3,334 in the east one. The M2 to M5 via stacks
that join the wide straps to every rail block M2 and M4 wherever a column
has cells, in the 2.16 um gaps between stacked macros and in the rows
beside the table banks, and those gaps carry the east-west buses.

Next run
--------

The wide straps are needed only over the macros. The next grid keeps them
off the rows (via stacks to the rails only at each column's ends, or
straps cut to each macro's height and joined to the core straps at its
edges), so the gaps keep their horizontal tracks. The page-bus leaf of its
own at each edge and the shared clamp procedure, started for the clock
tree stage, are not in run 21.
