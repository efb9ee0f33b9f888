Cluster placement on the new lane outline
=========================================

This run (C3) takes the cluster through synthesis, floorplan, placement and
their checks with ``make cluster-place``, on the lane of run 10 (149.472 by
224.910 um) and with the committed functional constraints. The two earlier
trials (C1, C2) needed a copy of the constraints and a placement step run
outside the flow, because the floorplan check failed on the constraints. All flow checks
now pass at both stages:

.. code-block:: text

   PASS sdc: every object in func.sdc matches
   PASS constrained: check_setup is clean, no unconstrained endpoint
   PASS macros: 8 macros placed inside the die, none overlapping
   PASS placement: check_placement is clean
   CHECKS PASSED: placement

Fixes
-----

The floorplan check of C1 and C2 failed on these lines:

.. code-block:: text

   FAIL constrained: Warning: There are 3 input ports missing set_input_delay.
   FAIL constrained:   ring_rst_n
   FAIL constrained:   rst_n
   FAIL constrained:   scan_clk
   FAIL constrained: Warning: There are 18 unconstrained endpoints.

The functional constraints now give ``rst_n`` and ``ring_rst_n`` a zero input
delay against their own clock, beside their bound of one period, and hold
``scan_clk`` low by case analysis, since the clock muxes block it outside
shift mode. ``scan_en`` is timed against each clock only for that clock's
registers (in the flow, where it is free), which removes the ``clk`` to
``ring_clk`` paths of -3,052 ps in C1. No other path runs between the two
clocks in the spine, so the spine needs no bound between them.

The ``scan_out`` endpoints were unconstrained because the lane view had no
scan arcs. The lane's chains are not stitched yet, so the run that writes
the lane views joins each chain's ends to a flop of its own tree, the one
nearest its pin, as a stitched chain will. The views then carry a
clock-to-output arc on each ``scan_out`` and a setup arc on each ``scan_in``.
The placed database is not changed. The views are written in three runs,
one corner each, to ``build/dict_lane/views``, where the sign-off
configuration reads them.

The port buffers of placement are kept off the page bus, whose cluster pins
connect straight to the lane pins above and below them. No cell lies on any
of the 528 page nets after placement.

Results
-------

================================  ==============  ==============  ==============
Figure                            C1              C2              C3
================================  ==============  ==============  ==============
Lane outline (um)                 136.1 x 204.1   136.1 x 204.1   149.5 x 224.9
Channel (um)                      9.72            9.72            10.53
Cluster outline (um)              364.4 x 854.3   334.4 x 854.3   361.2 x 939.9
Spine width (um)                  89.976          60.024          60.024
Spine cells placed                58,864          58,837          26,391
Spine cell area, no taps (um2)    7,200           7,191           3,657
Setup WNS at SS, scan_en 0        -546.5 ps       -537.6 ps       +47.8 ps
Setup TNS at SS, scan_en 0        -125,032 ps     -133,944 ps     0
Global-route overflow             0               0               not run
================================  ==============  ==============  ==============

The reworked collector halved the spine, and with ``scan_en`` held at 0 as in
functional sign-off, every spine path meets at placement. The worst path is
the credit output ``str_in_credit[7]``, from its distributor register through
five repeaters to the pin (485 ps against 533 ps).

With ``scan_en`` free, as the flow leaves it, the worst slack is -221.7 ps, on
the unregistered ``scan_en`` route from the south end to the far lanes and
the distributor's scan flops. With its 100 ps input budget, ``scan_en``
reaches the pin of lane 7 at 798 ps, where the lane view requires 576 ps. The
budget, or a register stage on ``scan_en``, remains to be decided.

Not checked: global and detailed routing at the new outline, the clock tree,
hold at the fast corner (the flow times the slow view alone), and the lane
paths behind the trial views, whose clocks are ideal.
