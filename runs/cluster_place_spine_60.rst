Cluster placement trial, spine 60 um
====================================

The first trial routed globally without overflow at a 90 um spine, with M6 and M7 almost unused.
This run repeats it with the spine at 60.024 um and nothing else changed: the same trial lane
abstract, the same copy of the functional constraints, and the placement step run outside the flow
after the floorplan check that fails on the constraints (see the record of the 90 um trial).

The 858 cluster pins at the spine's south end alternate between M5 and M7, 0.068 um apart, so pins
on one layer stand about 0.14 um apart. The page bus pins sit above and below the lane page pins,
each on an M5 track (checked for bits 0, 131, 132 and 263 of ``page_in`` and bits 0 and 200 of
``page_out``).

Results
-------

.. code-block:: text

   Spine cells placed: 58837 (5803 flops), 7190.7 um2
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1697710        273255           16.10%             0 /  0 /  0
   M3             2222990        902440           40.60%             0 /  0 /  0
   M4             1671907        100689            6.02%             0 /  0 /  0
   M5             1645427        523901           31.84%             0 /  0 /  0
   M6             3150883          7631            0.24%             0 /  0 /  0
   M7             5271478        119769            2.27%             0 /  0 /  0
   Total         15660395       1927685           12.31%             0 /  0 /  0

==============================  ==============  ==============
Figure                          Spine 89.976    Spine 60.024
==============================  ==============  ==============
Cluster outline (um)            364.4 x 854.3   334.4 x 854.3
Spine cells placed              58,864          58,837
Global-route overflow           0               0
M3 / M5 usage (whole die)       31.6% / 18.7%   40.6% / 31.8%
M6 / M7 usage (whole die)       0.09% / 1.06%   0.24% / 2.27%
Wire length, global route (um)  1,217,488       1,216,723
Setup WNS at SS, scan_en at 0   -546.5 ps       -537.6 ps
Setup TNS at SS, scan_en at 0   -125,032 ps     -133,944 ps
==============================  ==============  ==============

The spine is set to 60.024 um. Global routing has no overflow in any cell, and M6 and M7, which
the plan keeps in reserve, stay almost free. Detailed routing, with the clock tree and hold buffers
added, must confirm the width before the outline is frozen.

Timing
------

With ``scan_en`` held at 0 as in functional sign-off, the worst paths lie inside the collector, from
its entry owner registers through the slot selection to the result data registers: about 36 levels,
1423 ps against 885 ps. The collector holds 46,000 of the spine's cells, against a plan of about
20,000 for the whole spine, and its pin-side logic is placed at mid height instead of at the south
end. Both are matters for the collector RTL. The 39 worst endpoints all miss. Slew misses of up to
33 ps remain on the collector's select nets.

The sign-off command's early run on this placed database passed what it judged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  sdc          22 of 22 items passed, 76 s
   SIGNOFF PARTIAL dict_cluster (not signed off): 5 passed

It found no lane Liberty at the path that the sign-off configuration names, so paths into and out of
the lanes were not judged there. In the flow's own timing the worst path into a lane is a reset
(``u_lane_4/rst_n``, 34.7 ps of slack), and the string and result paths at the lane pins meet.

Not checked: clock tree, detailed routing, hold, the fast corner, paths inside the lanes (the view
covers only their ports), and whether the trial lane outline still holds, since the placed lane is
now fuller than planned.
