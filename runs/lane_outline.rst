Lane outline for NET_WIDTH 2
============================

The first lane outline (136 by 204 um) was drawn from the plan's estimate of
about 4,000 um2 of cells. The lane RTL synthesizes to half again as much, and
the placed lane of run 9 filled that outline to 67.0%, where the floorplan
check allows 50 to 56%:

.. code-block:: text

   FAIL utilization: 67.0 % of 27630 um2 (limits 50 to 56 %)

With ``NET_WIDTH`` set to 2, the outline is recomputed here from the first
synthesis of the current RTL and the growth that placement showed.

Derivation
----------

Placement added 16% to the synthesized cell area in run 9 (6,638 um2 after
synthesis at width 4, 7,709 um2 placed with taps, scan flops and repair
buffers). You get the core area by adding the macros (10,672 um2 for the
twelve SRAMs) to the placed cells and dividing by the 53% utilization of the
specification's floorplan section.

=========  ==========  ==============  ===============  ============  ===========  =================
NET_WIDTH  Cells       Cell area       Placed (x 1.16)  With macros   Core at 53%  3:2 outline
=========  ==========  ==============  ===============  ============  ===========  =================
2          45,201      6,079 um2       7,052 um2        17,724 um2    33,441 um2   149.3 x 224.0 um
4          49,408      6,638 um2       7,700 um2        18,372 um2    34,664 um2   152.0 x 228.0 um
8          55,905      7,614 um2       8,832 um2        19,504 um2    36,800 um2   156.6 x 234.9 um
=========  ==========  ==============  ===============  ============  ===========  =================

The long edge lies on the spine, so the height is 1.5 times the width. Each
size is then rounded to the grids that the lane must keep:

* The width is a multiple of 0.432 um, the common multiple of the placement
  site (0.054 um) and the M5 track pitch (0.048 um). The page bus pins then
  stay on M5 tracks in the mirrored west copies. 346 x 0.432 gives 149.472 um.
* The core height is a whole number of rows (0.27 um). 829 rows give
  223.830 um, and a core area of 33,456 um2, 52.98% full by the estimate.
* The die adds two rows at the north and south edges (see the record of the
  first floorplan), so the outline is 149.472 by 224.910 um.

The mid-height pins (clocks, resets, ring and scan) and the results moved
8.064 um north with the taller edge, so that ``clk`` stays near mid height.
The macros keep their places relative to the core's edges. The added width
lies between the front columns and the ping-pong buffers, where the merge
unit sits.

Cluster outline
---------------

The lane pitch must be a multiple of 2.16 um (8 rows, 45 M4 tracks), so that
every lane origin lies on the rows and on the M4 tracks. The smallest pitch
above the lane height that leaves a channel near the earlier 9.72 um is
109 x 2.16 = 235.44 um, which leaves a channel of 10.53 um, within the
specification's 12 um.

=====================  =============================================  ============
Figure                 Sum                                            Value
=====================  =============================================  ============
Cluster height         2 x 4.32 + 4 x 224.910 + 3 x 10.53             939.870 um
Cluster width          2 x (1.128 + 149.472) + 60.024                 361.224 um
West lane x origin     1.128, which is 0.024 mod 0.048                1.128 um
East lane x origin     1.128 + 149.472 + 60.024, a multiple of 0.048  210.624 um
=====================  =============================================  ============

Result
------

Run 10 placed the lane on the new outline (``make lane-place``, four
threads), and every flow check and the floorplan check passed:

.. code-block:: text

   PASS utilization: 53.6 % of 33456 um2 (limits 50 to 56 %)
   PASS pins: 0 misplaced:
   PASS scan: 10060 flops, 0 without scan

=============================  ==============  ==============
Figure                         Run 9           Run 10
=============================  ==============  ==============
Outline (um)                   136.1 x 204.1   149.5 x 224.9
Cells after synthesis          -               45,201
Cells placed                   48,907          44,780
Cell area with taps (um2)      7,709           7,105
Growth from synthesis          1.16            1.17
Utilization                    67.0 %          53.6 %
Setup WNS at SS (ps)           -132.3          -56.9
Hold WNS at FF (ps)            -10.8           -15.2
=============================  ==============  ==============

The placed cells grew 1.17 times from synthesis, a little over the estimate,
which leaves the lane at 53.6%, within the specification's limits. The worst
setup paths are still in the merge loop (head A to head B), and the hold
misses are on SRAM write data before the clock tree and hold repair. The
clock tree and its hold buffers are not yet counted, so the outline is
checked again after clock tree synthesis.
