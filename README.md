# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 24, drawn by `make lane-routed-picture`: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. Both levels are built on the outlines of RTL freeze (lane 154.656 x 231.930 um,
cluster 371.592 x 966.330 um).

- Lane, run 24: routed, repaired on the routed database, and built to its final database, netlist, SPEF and GDS
  by `make` at commit 393dd31. Its sign-off run passed 22 checks, DRC (no marker), LVS, equivalence, gatesim
  and power among them. IR drop (0.71%, an estimate) and the outline goal were met, and their checks failed
  only on pending rows that were no longer needed, which are now removed. The misses stand in `signoff/pending`.
  Setup is -77.9 ps at SS in the merge unit and hold -4.9 ps at FF on one scan hop. Port register skew is
  105.1 ps and clock slew 127.7 ps at TT. Data slew is over the limit on 18 pins, and 6 router violations are
  left at the heap's and the index buffer's pin edges (run record *Lane run 24*).
- Cluster, run E8 on the views of lane run 24: routed with no router violation and built to its final
  database, netlist, SPEF and merged GDS by `make` at commit 58f350a. Its sign-off run is summarized below
  (run record *Cluster runs E6 to E8*). Its trunk and local root buffers carry the names of the nets that they
  drive, so 67 clock nets lost their parasitics in the SPEF and the cluster netlist checks stopped at
  compile. The names are separated from commit 6290a8b on, which E8 does not include.
- Lane run 25 (commits 700f690 to 186d01b) takes run 24's misses at their causes and is built to its global
  route only: a `page_in` hold budget for the north lanes, buffers for tree loads across a macro, clock gates
  balanced at their registers, and a new order of repair after global routing. Its global route has no overflow
  and repairs to +0.5 ps setup with one hold miss of -12.4 ps (run record *Lane run 25*).

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on both chains of lane run 24's final netlist |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode |
| Lane routing | run 24: no global-route overflow, 6 router violations, GDS and hand-off views at three corners |
| Cluster clock trees and routing | run E8: trunk on M6 and M7, no router violation, GDS merged with the lane's; setup open |
| Full `signoff run` | lane run 24: SIGNOFF FAIL at 393dd31 (22 passed); cluster run E8: SIGNOFF FAIL at 58f350a (15 passed) |
| Own checks on final netlists | lane: scan shift, four-state reset, outline and SLVT share pass on run 24; cluster E8: outline and SLVT share pass, flat timing fails, the netlist simulations stop at compile |

## Targets and measured results

Lane figures come from run 24, built by `make` from commit 393dd31, and its sign-off run at that commit.
Cluster figures come from run E8, built by `make` from commit 58f350a on the views of lane run 24. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10% derate,
so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 24, sign-off |
| Spine cells | ceiling 30,000 | 26,413 placed (C5) | cluster run C5 |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.3% | lane run 24, sign-off |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E8 |
| Lane setup at SS, hold at FF | 0 | -77.9 ps, -4.9 ps (sign-off) | lane run 24 |
| Cluster setup and hold | 0 | -185.7 ps at SS (scan input into lane 3), -0.6 ps at FF, shift-mode hold -80.5 ps (sign-off, 67 clock nets short of parasitics) | cluster run E8 |
| Flat timing with parasitics | met | setup -266.3 ps at SS, hold -5.5 ps at FF, 67 clock nets without parasitics (`make flat-timing` fails, estimate) | E8 with lane run 24 |
| Routing | no violation | lane 6 router violations, DRC deck clean; cluster 0 router violations, DRC 26 M4.W.3 markers | lane run 24, cluster run E8 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.71% (VSS, sign-off, estimate); cluster not measured (its netlist does not read, see below); `make ir-sum` not run | lane run 24, cluster run E8 |
| SLVT share | at most 35% | lane 14.6%, spine 12.9%, cluster with lanes 14.5% (`make slvt-share`) | lane run 24, cluster run E8 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 17 | `make ci` at commit 43f8763 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | not measured on E8: its netlist does not compile (trunk buffer names); C11 with lane run 19 gave strings 3 to 4, results 2 to 3, page bus 4 in each half | `make latency-cluster` |
| Scan chains | every chain shifts | 2 of 2 lane chains pass (longest 9,978 flops); cluster chains not shifted on E8 (netlist does not compile) | `make scan-shift-lane` on lane run 24, `make scan-shift-cluster` on E8 |
| Reset, no control output unknown | none unknown | none unknown in the lane; cluster not simulated on E8 (netlist does not compile) | `make reset-x-lane` on lane run 24, `make reset-x-cluster` on E8 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

- Lane setup (-77.9 ps): the data of the worst path takes 884 ps, against 888 ps that the cycle leaves, and the
  loss is the clock's. The merge unit's gated registers were clocked 82 ps after the ungated register tree.
  Run 25 balances each clock gate's registers to the clock's mean. The look-ahead merge was not tried.
- Lane clocks: the output queue's registers west of the heap were clocked up to 105 ps after the mean, because
  their tree net detoured round the heap. Run 25 gives such loads a buffer of their own. Clock slew of 127.7 ps
  at TT on 44 pins, the worst at `u_ring_node.access_data[14]`, is not yet traced.
- Lane electrical: four AO21 drivers near the north edge drive the ping-pong buffers' write data at the south
  edge through routes that detour round the macro columns (0.646 ns at SS). The repair stage's design-rule
  repair does not see them, because the routed nets have no estimated parasitics (EST-0027). Run 25 buffers such
  drivers after its repair on the global route. Its repair leaves 49 scan enable pins of the sort network at up
  to 377 ps on the global route.
- Lane routing: 6 router violations at the heap's south-east corner (two shorts with the heap's obstruction) and
  at the index buffer's pin edge. The detailed route and the repair stage's route both end at iteration 30,
  after which single iterations took 10 to 20 minutes.
- Lane repair stage (`lane-eco`): on the final path. Its detailed route runs in sessions of its own, and a
  session that stops with DRT-1231 frees the named pin's net for the next. On run 24 its own estimate (+5.2 ps
  setup, +5.0 ps hold) was far from the routed result (-77.9 ps, -4.9 ps), and it made setup 15 ps worse than
  before it.
- Lane repair after global routing: design-rule repair timed on the global route stopped run 25 with GRT-0183,
  so run 25 repairs design rules on placement parasitics first.
- Cluster sign-off (run E8 at 58f350a): SIGNOFF FAIL with 15 checks passing, LVS, routing, the outline goal,
  bench, mutants and coverage among them. The final netlist names several clock buffers like their nets
  (`clk_gates_1`, `clk_trunk_13`), so yosys does not read it and gatesim, equivalence, rtl, structure,
  crossings, power and ir could not run, and 67 clock nets lost their parasitics. Commit 6290a8b names
  those buffers apart, and the cluster has not been built since. Open besides: setup -185.7 ps at SS on
  scan inputs into lane 3, port register skew 109.6 ps in the distributor, 111 slew misses, 529 ports that
  meet logic with no buffer (the page bus among them), and 26 M4.W.3 markers. C11's 918 M6 width markers
  are gone.
- Cluster route repair: setup repair there sizes and swaps cells only, since rebuffering stopped E8 with
  GRT-0228. The north lanes' `rst_n` setup (-158.2 ps in the flow's view) follows from lane run 24's late
  clock at the lane's reset synchronizer, which run 25 addresses.
- Collector: the grant select was restructured (814 ps against 1,353 ps in a quick synthesis, grants proven
  unchanged, items GS-1 to GS-7 of the *Maxixe-DICT design review*). The bench of the collector alone checks
  the fairness bound in CI, but no run depends on the 8-cycle cap alone (GS-4) and the credit limit is never
  reached (GS-5).
- Hand-off: `make lane-handoff` built lane run 24's views (GDS, LEF, Liberty at three corners, netlist,
  SPEF, SDC of both modes). The cluster's hand-off views were not built. `make bus-plan` regenerated
  doc/bus_plan_table.rst and doc/pin_table.rst from E8.
- Release 1.0 is not made: no level is signed off.

## Building and testing

You need the tools of this machine kind: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off tool. Make `build/` a link to a folder outside the
checkout if you want results to survive a fresh checkout; every stage is rerun only when the content of its
inputs changes, and the thread count (`NUM_CORES`, 8 in every recorded run) is part of each stage's stamp.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, elaboration check, collector grant bench, IR source check, scan bench port check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its checks, and `signoff run --early` on both levels |
| `make lane-final` | the lane from synthesis to its routed database, netlist, parasitics and GDS |
| `make lane-eco` | the repair stage on the routed lane, on the way to `make lane-final` |
| `make handoff` | hand-off views of both levels in `build/handoff/` (see doc/integration.rst) |
| `make lane-views` | the routed lane's hand-off LEF and Liberty at the slow, typical and fast corners |
| `make cluster-gds` | the cluster to GDS on views of the routed lane (`LANE_VIEW_STAGE=cts` starts it from the lane after its clock tree) |
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the own checks below |
| `make scan-shift-lane scan-shift-cluster` | shifts a pattern through every chain of the final netlists |
| `make reset-x-lane reset-x-cluster` | four-state reset simulation of the final netlists in Icarus |
| `make latency-cluster` | counts each latency of the specification on the final netlists |
| `make slvt-share outline flat-timing ir-sum` | SLVT share, utilization, outline and channels, flat timing with parasitics, and the two levels' IR drop added |
| `make collector-bench` | the collector alone with eight lane output queues: result order, grant rules and the bound on grants that pass a lane, then one run with the bound lowered to 7, which must fail |
| `make flow-tests measure-bad reset-x-bad latency-bad scan-shift-broken lane-ir-sources-bad` | show that each own check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`.
From a clean clone of commit 59cc053, with an empty `HOME`, `make ci` passed 13 of 13 steps in 1,038 s on 15 cores
(1,155 s at 5096cc8, beside a detailed route of the cluster). The content of 59e6f22, which moves the buffer
insertion of two flow scripts into one procedure, passed 13 of 13 in 1,095 s in the working tree.
