# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 26, drawn by `make lane-routed-picture` at commit cae3fc9: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. The newest build is lane run 26 and cluster run E10 on its views, both built
at commit cae3fc9 in one build folder (the lane from run 25's clock tree database, whose stage stamps are
equal), with their sign-off runs and the own checks at that commit. Release 1.0 (commit d63862c, tag `v1.0`,
lane run 25 and cluster run E9) is the last release (run record *Release 1.0*).

- Lane, run 26: routed, repaired on the routed database, GDS. Sign-off gives SIGNOFF OPEN with 24 checks
  passing, DRC (no marker), LVS, IR drop (0.50%, an estimate), equivalence, gatesim and power among them
  (commit ed1435e, whose lane stage files equal cae3fc9's). Routing is open on 2 router violations at one
  place, which the repair stage's route left at the index buffer's pin edge; the first run at cae3fc9, before
  the pending list named them, gave SIGNOFF FAIL on routing. Also open: setup -25.9 ps at SS on 75 endpoints (the
  merge unit's compare loop the worst), shift-mode hold -0.03 ps at FF, port register skew 52.6 ps, clock
  slew 114.3 ps at TT, and 12 pins over the slew limit (run record *Lane run 26*).
- Cluster, run E10 on the views of lane run 26: routed with no router violation, repaired on the routed
  database, merged GDS. Sign-off gives SIGNOFF FAIL with 23 checks passing (run record *Cluster runs E10a and E10*). IR drop is 1.79%
  (VDD) and 1.57% (VSS), within the top's 2% (estimates), after the mesh pitch was halved to 13.44 um; the
  check failed only because its pending row was still listed, and the row is removed. Hold is met in every
  mode. Open: setup -39.6 ps at SS on 173 endpoints (`page_in` of the north lanes the worst), port register
  skew 77.1 ps on 5 of 765 distributor pin registers, clock slew 90.6 ps at TT on one station register, 15
  pins over the slew limit, the 265 ports without a port buffer (264 of them `page_in`) and 26 M4.W.3 DRC
  markers, as in E8 and E9. A run of the ir and levels checks alone, with the row removed, passes ir, so the
  verdict is OPEN by reading; the full run was not repeated.
- Own checks at cae3fc9: scan shift (every chain of both levels), four-state reset, latency, SLVT share,
  outline and channels pass, flat hold passes (+2.7 ps at FF), and the IR sum passes (2.29%). Flat setup fails at
  -137.2 ps (the spine's station 3 into lane 3's string input, where a delay cell at the lane's pin takes a
  202 ps input slew from the spine's driver).

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim, lane run 26 and cluster run E10) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both levels' final netlists (lane run 26 and cluster run E10) |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode |
| Lane routing | run 26: no global-route overflow, 2 router violations left by the repair stage, DRC clean, GDS and views at three corners |
| Cluster clock trees and routing | run E10: trunk on M6 and M7, repair on the routed database, no router violation, GDS merged with the lane's; setup open |
| Full `signoff run` | lane run 26 SIGNOFF OPEN (24 passed, ed1435e), cluster run E10 SIGNOFF FAIL (23 passed, cae3fc9; OPEN by reading once its stale IR row is gone); release 1.0: lane run 25 OPEN, cluster run E9 FAIL |
| Own checks on final netlists | cae3fc9: scan shift, four-state reset, latency, outline, SLVT share and IR sum pass; flat setup fails, flat hold passes |

## Targets and measured results

Figures come from lane run 26 and cluster run E10 on its views, built at commit cae3fc9, with their sign-off
runs and the own checks at that commit, unless the row names another run. Sign-off figures use extracted
parasitics and the kit's typical-only SRAM views with a 10% derate, so every timing and power figure that
passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 26, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E10, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.3% | lane run 26, sign-off |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E10 |
| Lane setup at SS, hold at FF | 0 | -25.9 ps at SS, -0.03 ps in shift mode at FF (sign-off) | lane run 26 |
| Cluster setup and hold | 0 | -39.6 ps at SS (`page_in` of the north lanes), hold met in every mode (sign-off) | cluster run E10 |
| Flat timing with parasitics | met | setup -137.2 ps at SS (spine into lane 3's string input), hold +2.7 ps at FF (`make flat-timing` fails, estimate) | E10 with lane run 26 |
| Routing | no violation | lane 2 router violations, DRC deck clean; cluster 0 router violations, DRC 26 M4.W.3 markers | lane run 26, cluster run E10 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.50%, cluster 1.79% (VDD) and 1.57% (VSS), sum 2.29% (`make ir-sum` passes) (sign-off, estimates) | lane run 26, cluster run E10 |
| SLVT share | at most 35% | lane 14.7%, spine 11.4%, cluster with lanes 14.4% (`make slvt-share`) | lane run 26, cluster run E10 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 18 | sign-off of lane run 26 and cluster run E10 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 3 to 4, results 3, page bus 4 in each half | `make latency-cluster` at cae3fc9 |
| Scan chains | every chain shifts | 2 of 2 lane chains and 18 of 18 cluster chains pass (longest 9,978 flops) | `make scan-shift-lane scan-shift-cluster` at cae3fc9 |
| Reset, no control output unknown | none unknown | none unknown in either level | `make reset-x-lane reset-x-cluster` at cae3fc9 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

- Lane setup (-25.9 ps at SS, 75 endpoints, TNS -0.49 ns): the worst in the merge unit's compare loop
  (`u_head_a/head[106]` to `live_a`). The repair stage now applies the flow's cells not to use and swaps hold
  delay cells for buffers where extraction shows hold to spare; it took setup from -38.7 ps on the extracted
  route to -25.9 ps (run 25: from -43.8 to -75.9 ps). It still decides on no wire for the nets it adds
  (EST-0027), and its hold repair adds about 165 buffers, most in rounds that do not move the last endpoint.
- Lane routing: 2 violations at the index buffer's pin edge (net `u_back/insert_entry_q[112]`), left by the
  repair stage's detailed route. Its route frees nets only at pins without access (DRT-1231), not at
  violations that it leaves.
- Lane clocks (the tree of run 25, not changed since): port register skew 52.6 ps against the
  specification's 47.2 ps (51 of 387 registers, the output queue's `credit_in` the worst) and clock slew
  114.3 ps at TT against 60 ps on 27 pins of the merge unit's gated registers. Lane shift-mode hold misses by
  0.03 ps on the crossing's request toggle.
- Lane electrical: 12 pins over the slew limit at SS (up to 0.360 ns, the rewrite unit), 2 at FF and TT, up to
  0.3215 ns.
- Cluster setup (-39.6 ps at SS, 173 endpoints): `page_in` of the north lanes, whose budget counts from the
  spine's registers, which the trees clock later than the lanes' (measured in trial E9a, not again in E10).
  The 264 `page_in` ports stay without a port buffer for the same reason. A timing run of the flow's constraints on the final database also shows the
  collector's `outstanding` and `grant_pointer` registers at up to -35.8 ps.
- Flat setup -137.2 ps at SS, the spine's station 3 into lane 3's string inputs: the lane's hold delay cells
  sit at its pins, so the spine's weak driver on a long wire (202 ps of slew) stretches an `HB4xp67` to 516 ps,
  which the lane's timing view at the cluster does not show.
- Cluster clocks: port register skew 77.1 ps on 5 of 765 distributor pin registers, and clock slew 90.6 ps at
  TT on one station register that has no leaf of its tree within 50 um. 15 pins over the slew limit.
- Cluster DRC: 26 M4.W.3 markers near (345.2, 615.6 um), as in E8 and E9, not traced.
- IR: the top's figure is taken with each lane's current drawn at the middle of its supply pins, so it also
  holds the lanes' own M5 drop, which the lane's figure counts as well (specification, section Power).
- Collector: every pair passes a station (design review, section South pair station and reset tree). The
  bench's `limit` run makes the 8-credit limit bind (GS-5 closed); no run depends on the 8-cycle cap alone
  (GS-4).
- Not signed off, so no `signoff run --release` and no row in runs/signoff.csv.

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
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks below, in that order; fails if any of them fails |
| `make scan-shift-lane scan-shift-cluster` | shifts a pattern through every chain of the final netlists |
| `make reset-x-lane reset-x-cluster` | four-state reset simulation of the final netlists in Icarus |
| `make latency-cluster` | counts each latency of the specification on the final netlists |
| `make slvt-share outline flat-timing ir-sum` | SLVT share, utilization, outline and channels, flat timing with parasitics, and the two levels' IR drop added |
| `make collector-bench` | the collector alone with eight lane output queues: result order, grant rules and the bound on grants that pass a lane, then one run with the bound lowered to 7, which must fail |
| `make flow-tests measure-bad reset-x-bad latency-bad scan-shift-broken lane-ir-sources-bad` | show that each own check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`.
From a clean clone of commit 0cc46d5, with an empty `HOME`, `.ci/run` passed 13 of 13 steps, `make ci` in 906 s on 15
cores (ed1435e: 1,105 s, beside a cluster run). Later commits change this file and the generated bus plan tables only.
