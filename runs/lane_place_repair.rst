Lane placement: setup repair after legalization
===============================================

In runs 10 and 12 the placed lane missed setup at SS by 56.9 ps, on the merge loop, and every cell of the
worst path was a small LVT cell (``AO221x1``, ``OR4x1``, ``BUFx2`` and ``BUFx3`` in the buffer tree of the
take decision). The stock placement step repairs only slew, capacitance and fanout (``repair_design``), so
the placed netlist had never been sized for setup; the stock flow leaves that to the clock tree step.

Run 13 adds the stock flow's own setup repair after legalization (``do-3_6_place_repair_timing``, which runs
``repair_timing -repair_tns 100`` with placement parasitics and legalizes again), with the supply hook after
it, and the placed database is that step's result. Same RTL, outline, constraints and eight threads as run
12. The step took 28 s.

==============================  ============  ============
Placed lane, SS                 run 12        run 13
==============================  ============  ============
worst setup slack (ps)          -56.9         -3.0
total negative slack (ps)       -5,667        -3.0
worst hold slack, FF (ps)       -15.2         -0.0
cells                           44,780        45,079
buffers and inverters           9,850         10,149
cell area (um2, with taps)      7,105         7,136
utilization                     53.6 %        53.7 %
SLVT share                      16.1 %        16.0 %
==============================  ============  ============

From the report of run 13 (``scan_en`` at 0 gives the same figures)::

    worst slack max -3.0
    tns max -3.0
    worst slack min -0.0

The worst slack is within 0.3% of the period, against the target of about 5% for a placed lane. The clocks
are still ideal and the SRAM views typical-only with a 10% derate, so the figures are estimates. The merge
loop has little margin left, and the clock tree will show how much of it the real insertion delays take.
