Lane placement: first placed lane
=================================

This is the first lane placed from the lane RTL with the committed functional
constraints. Global placement, repair and legalization ran at four threads,
and every flow check passed. The floorplan check failed on utilization only.

.. code-block:: text

   FAIL utilization: 66.5 % of 27630 um2 (limits 50 to 56 %)
   PASS keepouts: 0 cells inside the keep-out of 12 macros
   PASS taps: 0 cells farther than 30 um from a tap in their row
   PASS pins: 0 misplaced:
   PASS macros: 12 macros, faults:
   PASS layers: MAX_ROUTING_LAYER M5, 0 pins above M5
   PASS scan: 10556 flops, 0 without scan

Size
----

The lane is about twice the size that the outline was drawn for. Synthesis gives
48,359 cells (10,567 flops, 53 clock gates) and 6,740 um2 of cells, against the
plan's 25,000 cells and about 4,000 um2. After the scan swap and placement repair
the cells take 7,570 um2, so the 136 by 204 um outline is 66.5% full, where the plan
asks for 53%. About half of the cell area is scan flops. The largest units are the
sort network (6,244 cells), the input queue (5,510) and the two merge heads (4,311
each). The specification's limits allow 50,000 cells, and the placed lane holds
47,918, before the clock tree and hold repair.

=====================================  ==========  ==========
Figure                                 plan        placed
=====================================  ==========  ==========
cells                                  25,000      47,918
flops                                  -           10,556
cell area (um2)                        4,000       7,573
utilization                            53 %        66.5 %
SLVT share (at most 35 %)              -           20.3 %
=====================================  ==========  ==========

Timing
------

The stage report reads a worst slack of -1,570 ps. Those paths start at
``scan_en`` with the ring clock's 2,100 ps input delay and end on core
flops, where the constraints bound every path between the two clocks to
943 ps. That is a fault of the constraints, not of the logic. With
``scan_en`` held at 0, as functional sign-off holds it, the placed lane has
157 failing endpoints at SS with 5% derates and 30 ps of uncertainty:

.. code-block:: text

   worst slack max -72.4
   tns max -2610.0
   worst slack min -13.5

============================================  ==========  ================
Endpoint group                                endpoints   worst slack (ps)
============================================  ==========  ================
merge head B, from merge head A (merge loop)  120         -72.4
ping-pong buffer A write data, bank 1         37          -50.3
============================================  ==========  ================

The merge loop runs from the head A register through the 116-bit compare to
the head B slot select, 16 gates and two high-fanout nets
(951 ps of arrival against 879 ps required). The write data of the ping-pong
buffer comes from the sort network's output registers across the lane to the
east column. Hold at FF misses by 13.5 ps on SRAM inputs, before the clock
tree and hold repair.

The figures rest on the typical-only SRAM Liberty with a 10% derate, and are
estimates until the clock tree is built.
