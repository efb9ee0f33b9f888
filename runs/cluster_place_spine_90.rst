Cluster placement trial, spine 90 um
====================================

The cluster was taken through synthesis, floorplan, power grid, global placement and a global-route
trial with the spine at its planned width (89.976 um, on the track grid of both lane orientations).
The lanes are an abstract written from the lane's placed database of the same day (LEF with supply
pins on M5 and obstructions on M1 to M5, and a Liberty view at SS written in a run with only the
slow corner loaded, from the lane constraints without ``set_driving_cell``). That database has no
clock tree, so the lane arcs use ideal clocks. Every figure here that depends on the lane is an
estimate from that trial view.

Outcome
-------

The floorplan checks failed on the constraints, not on the layout:

.. code-block:: text

   FAIL constrained: Warning: There are 3 input ports missing set_input_delay.
   FAIL constrained:   ring_rst_n
   FAIL constrained:   rst_n
   FAIL constrained:   scan_clk
   FAIL constrained: Warning: There are 18 unconstrained endpoints.
   PASS macros: 8 macros placed inside the die, none overlapping
   PASS supplies: VDD and VSS pass check_power_grid, every supply pin connected

The unconstrained endpoints are ``scan_out`` pins, which the lane view leaves without arcs until the
lane's chains are stitched. To reach placement, the trial used a copy of the functional constraints
with input delays on the three pins and a false path to ``scan_out``, and ran the placement step
outside the flow after the failed check. The committed constraints and the lane view still need those fixes.

Each M8 strap over a lane carries a via stack to every lane M5 strap that it crosses: 250 stacks for
VDD and 275 for VSS on ``u_lane_0``, with 10 and 11 straps 20 um apart per rail.

.. code-block:: text

   Spine cells placed: 58864 (5803 flops), 7200.4 um2
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             3124489        986392           31.57%             0 /  0 /  0
   M5             2316306        432344           18.67%             0 /  0 /  0
   M6             3624516          3356            0.09%             0 /  0 /  0
   M7             5742688         60858            1.06%             0 /  0 /  0

Global routing had no overflow on any layer. The lane buses stay on M2 to M5 in the spine, and M6
and M7 are almost unused, so the spine is wider than its buses need. The next run tries 60 um.

Timing at SS in the flow's view (``scan_en`` free) is dominated by ``scan_en`` timed between ``clk``
and ``ring_clk``, which have no common period (worst slack -3052 ps). That is a constraints matter
and is not a spine path.

Not checked: clock tree, detailed routing, hold, the fast corner (the lane has only a slow view).
