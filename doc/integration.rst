=============================
Maxixe-DICT chip integration
=============================

``dict_cluster`` is a hard block with its own power mesh on M8 and M9. You place it as a macro, connect
its ports at the spine's south end (the scan ports of the north lanes at its north end), run the page bus through it from north to south, and tie your supply
to its M9 straps. The behaviour at the ports is specified in *Maxixe-DICT interface*, and the registers on
each bus in *Maxixe-DICT bus plan*.

Hand-off views
==============

``make handoff`` writes the views of both levels under ``build/handoff/dict_cluster`` and
``build/handoff/dict_lane``. A chip that reads the cluster as a macro needs only the cluster's set. The
lane's set is for flat timing and for the GDS merge, which the cluster's GDS already contains.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``NAME.gds``
     - final layout (the cluster's with the eight lanes merged)
   * - ``NAME.lef``
     - abstract, with every signal pin, the M9 supply straps as ``VDD`` and ``VSS`` pins, and M1 to M8
       obstructed over the whole block
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS, TT and FF, each written in an OpenROAD run with its own corner alone from the routed
       database and its extracted parasitics
   * - ``NAME.v``
     - final netlist (the cluster's instantiates ``dict_lane`` eight times)
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - extracted parasitics of each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as sign-off reads them, written back by the timer

The ASAP7 extraction rules hold a single RC model, so the three SPEF files come from one extraction and are
the same as the flow's ``6_final.spef``. The corners differ in their cell libraries only.

The SDC files need neither the flow nor the sign-off scripts. Functional mode holds ``scan_en`` at 0, as
at sign-off. Each port budget is written with ``-reference_pin`` on the register nearest its clock's mean
arrival, so it counts from the clock at the spine's registers and not from the clock pin. The end of each
file lists the mean arrival of every clock at SS and FF. Add that figure to a budget to get the delay
that it leaves you at the pin. In cluster run E9 of release 1.0 the core clock reached the spine's
registers 710.6 ps after the ``clk`` pin at SS and 461.3 ps at FF, and ``ring_clk`` 752.8 ps and 465.4 ps.

Pins
====

Every signal pin except the page bus and the scan pins of the north lanes is at the south end of the spine,
on alternate M5 and M7 tracks in the order strings with their credits and ``core_ready``, ring, resets,
clocks and test, scan, then results. The ``scan_in`` and ``scan_out`` pins of chains 4 to 7 and 12 to 15
(lanes 2, 3, 6 and 7) are at the north end of the spine, on alternate M5 and M7 tracks, since the route
from the south end to those lanes is about 900 um, more than a cycle of the core clock. The
page bus pins sit on M5 above and below the page pins of the north and south lanes of each column, so each
``page_out`` bit leaves at the offset at which its ``page_in`` bit enters. Offsets are from the south-west
corner of the block.

The table is written by ``make bus-plan`` from the routed cluster of the run that it names, here cluster
run E9 of release 1.0 on the outline of 371.592 x 966.330 um.

.. include:: pin_table.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - core of the spine and the lanes, page bus
   * - ``ring_clk``
     - 4 ns
     - register ring
   * - ``scan_clk``
     - 10 ns
     - scan shift on both trees, held low in functional mode

The three clocks are asynchronous to each other. Each functional clock passes a test clock mux at the
south end, and ``test_mode`` selects ``scan_clk`` on both trees. Drive every clock pin with at least the
strength of a ``BUFx4_ASAP7_75t_L``, which the constraints assume. The page bus is on ``clk``, so the
decompressor and the DMA engine must run on the same clock as the cluster.

Resets and ready
================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and
asynchronous, and each is taken by a 2-flop synchronizer in its own domain at the south end. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 6 ``ring_clk`` cycles.
Either reset may come alone, and the *Maxixe-DICT specification*, section Resets, gives what each one
clears.

A power-up sequence that works is as follows:

#. Hold ``test_mode`` and ``scan_en`` at 0, and assert both resets.
#. Start ``clk`` and ``ring_clk`` and keep the resets low for their minimum lengths.
#. Release the resets in either order.
#. Wait for ``core_ready``. It rises in the same cycle as the lanes leave core reset, and from then on the
   cluster takes output credits on ``res_out_credit``.
#. Send strings only against the credits on ``str_in_credit``, which follow each lane's table clear, at
   least 256 cycles after ``core_ready`` rises.

While ``core_ready`` is low, the cluster ignores ``str_in_valid`` and ``res_out_credit``, and you must
clear your credit counts. The page bus has no reset and passes data through either reset.

Scan
====

The cluster has 18 chains. Chains 2k and 2k+1 run through lane k on its ``clk`` and ``ring_clk`` trees,
and chains 16 and 17 are the spine's own on the same two trees. Chain k enters at ``scan_in[k]`` and
leaves at ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Tree
     - Flops in each (release 1.0)
   * - 0, 2, 4, ... 14
     - ``clk``
     - 9,978 (lane)
   * - 1, 3, 5, ... 15
     - ``ring_clk``
     - 82 (lane)
   * - 16
     - ``clk``
     - 5,994 (spine)
   * - 17
     - ``ring_clk``
     - 33 (spine)

The lengths are those that ``make scan-shift-cluster`` shifted through on the netlists of release 1.0, where
every chain passed. The order of each chain is written by the flow to ``scan_chains.txt`` in each level's build
folder, and ``make scan-shift-cluster`` shifts through every chain of the final netlist. A chain may be
inverted by the scan flops' inverted outputs, so compare each chain against its polarity as stitched.

To shift, stop the functional clocks with both resets asserted, set ``test_mode`` to 1, then
``scan_en`` to 1, and clock ``scan_clk`` at up to 100 MHz. Every port has 30% of the scan period for
input and output delay in shift mode.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its mesh has straps of
each rail on M8 (horizontal) and M9 (vertical), 1.6 um wide, with the two rails half a pitch apart. The
pitch is set by ``MESH_PITCH`` in the cluster settings, 13.440 um, so that eighteen pitches make one lane
pitch. Via stacks join the M8 straps to each lane's
M5 straps and to the spine's own grid.

The LEF gives the M9 straps as the supply pins. You must connect every M9 strap of each rail from above or
along M9 at its full width, and hold each at the nominal supply, because the block's drop analysis takes its
supply at every strap. The specification's static drop limit of 3% per rail is shared as 1.0% in a lane and
2.0% in the top. The drop of your own grid down to the M9 straps is not part of it. In release 1.0 the lane
dropped 0.57% and the cluster 4.78% (VDD, at a lane's pins), so the top's share was not met. With the
13.440 um mesh, lane run 26 dropped 0.50% and cluster run E10 1.79%, 2.29% in all. Every figure rests on
the SRAMs' typical-only power and is an estimate.

Port budgets
============

The budgets are the part of the cycle that the cluster leaves you, and they count from the mean clock
arrival at the spine's registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Input (ps)
     - Output (ps)
     - Clock
   * - ``str_in_valid``, ``str_in_data``, ``res_out_credit``
     - 380
     -
     - ``clk``
   * - ``str_in_credit``, ``core_ready``, ``res_out_valid``, ``res_out_data``, ``res_out_column``,
       ``res_out_kind``, ``res_out_last``
     -
     - 380
     - ``clk``
   * - ``page_in``, ``page_out``
     - 520
     - 470
     - ``clk``
   * - ``ring_in``, ``ring_out``
     - 1,800
     - 1,800
     - ``ring_clk``
   * - ``scan_en``
     - 100
     -
     - ``clk``
   * - ``scan_in`` and ``scan_out`` of the ``clk`` chains (even bits)
     - 100
     - 100
     - ``clk``
   * - ``scan_in`` and ``scan_out`` of the ``ring_clk`` chains (odd bits)
     - 1,800
     - 1,800
     - ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     -
     - one period of their own clock from the pin to the synchronizer
   * - every port except the clocks, shift mode
     - 3,000
     - 3,000
     - ``scan_clk``

The constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and load every output with 10 fF, so keep
your last driver at least that strong and your load below that.

Keep-outs and layers
====================

The block covers M1 to M8 over its whole outline, so your router must not enter it below M9. On M9 the
LEF leaves the space between the supply straps free. The lanes route on M2 to M5 and the top on M2 to M7,
with M8 and M9 for power only. The block has no keep-out halo of its own. Leave room along the south edge
for the 858 signal pins in the 60 um of the spine, and along the north and south edges of both columns
for the 264 page bus pins.

What was not checked
====================

The following were not run at the time of writing, so treat them as open:

* No chip-level run has read the LEF, Liberty or SDC. The LEF's supply pins were rewritten by the flow
  from the M9 straps and were checked only by reading the file.
* The views come from release 1.0 (lane run 25, cluster run E9). Neither level is signed off (run record
  *Release 1.0*). Figures in this guide that name an earlier run were not measured again.
* The three SPEF files are one extraction, because the kit has a single RC model. No RC corner was
  checked.
* The Liberty models are for functional mode. Scan shift is timed only in the block's own shift-mode
  sign-off.
* The drop of the chip's grid above M9 and the effect of chip signals routed over the block on M9 were
  not analysed.
