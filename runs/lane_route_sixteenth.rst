Lane run 36: run 35's flow from synthesis
=========================================

Run 36 builds the lane from synthesis to its views with ``make lane-views``
at 8 threads, at commit 23550de, in an empty build folder: the lane's RTL
is that of commit 58c447d, the stages up to the detailed route have the
inputs of lane run 33, and the repair stage those of lane run 35 (commit
f007912), with one change in how the stage starts: each of its four rounds
leaves a mark when it ends, and a stage stopped in a later round starts
again at the first round without a mark (commit 23550de; the rounds' own
commands are unchanged). The build ran in one start, so no round was kept
from an earlier one.

Stages
------

Stage times in seconds (the stamps' ``.seconds`` files): synthesis 54,
floorplan 47, its check 13, placement 284, scan 23, placement checks 73,
tree 273, global route with its repairs 1,259, detailed route 2,998, repair
stage 6,480, final stage 205, views 130. The machine ran about twice as
fast as in run 33 (placement 11 minutes there, detailed route 105). A
trial cluster build at 4 threads ran beside the first repair round until
its detailed route was stopped by the kernel's out-of-memory killer at
24.8 GB, beside the repair stage's route session at 18.6 GB; the trial is
not recorded further.

The repair stage's rounds ended at 42, 30, 13 and 23 minutes. Round 1's route
ran in three sessions and round 2's in two (the first sessions of each
stopped with DRT-1231 on scan enable pins, as in run 35); rounds 3 and 4
each routed in one session.

Same figures as runs 33 and 35
------------------------------

Each point that was compared gives the figure of the earlier run:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Point
     - Run 36
     - Earlier run
   * - tree stage, setup and hold (ps)
     - +0.7, -28.4
     - run 33: +0.7, -28.4
   * - detailed route, violations after iterations 1 and 2
     - 28,315, 6,586
     - run 33: 28,315, 6,586
   * - repair round 1, before repair; after the hold cell trim (setup, ps)
     - -122.74; -20.08
     - run 35: -122.7; -20.1
   * - round 1 on its route (setup, hold, ps)
     - -89.32, +3.65
     - run 35: -89.32, +3.65
   * - round 2 before its route; on its route (setup, ps)
     - +0.58; -56.93
     - run 35: +0.58; -56.93
   * - round 4 on its route (setup, hold, TNS)
     - -44.95 ps, +4.60 ps, -152.49 ps
     - run 35: the same
   * - synthesized cells (sign-off)
     - 46,544
     - run 35: 46,544

Sign-off
--------

``signoff run signoff/dict_lane.toml`` (signoff 1.6d) gives SIGNOFF OPEN
with 26 checks passing; open are slack, electrical and record, as in run 35:
setup -45.0 ps at SS on 6 of 21,793 endpoints (TNS -0.152 ns, worst
``u_merge/pass_index[0]`` to ``u_merge/order[4]``), hold +5.3 ps, one pin
over 0.32 ns at every corner (the stash clock gate's clock pin, 0.526 ns at
SS). Equivalence, gate-level simulation (24 of 24), clocks, routing, DRC,
LVS, IR drop and the mutants pass. The gate-level simulation ran the
present lane bench on the final netlist, the heap candidate stall test
included: ``candidate_stalls`` counted 1,641 cycles, as on the RTL.

Lines from sign-off::

  fail setup/func/SS: -0.044952 ns (at least 0), u_back/u_merge/pass_index[0]$_SDFFE_PP0P_/QN to u_back/u_merge/order[4]$_DFF_P_/D; 6 of 21793 endpoints miss, by 0.1522 ns in all
  fail slew/func/SS: 1 pins over; worst u_front/u_stash/g_entry[6].u_gate.u_icg/CLK 0.5261 ns (at most 0.32)
  figures: bench_stripe_cycles=10298 synth_cells=46544 die_area_um2=35869 core_area_um2=35702 cell_area_um2=8030.6 wire_length_um=5.8744e+05 power_mw=103.18 period_ns=0.943 setup_slack_ns=-0.044952 hold_slack_ns=0.005289 timed_endpoints=44142 exceptions=6 excepted_endpoints=138 max_delays_ns=0.943
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

On the final netlist and GDS: ``make scan-shift-lane`` passes both chains
(9,985 and 82 flops), ``make reset-x-lane`` passes (no control output
unknown), and ``make sram-pin-pads`` finds no M4.W.3 marker with the SRAM
pins drawn or without them.
