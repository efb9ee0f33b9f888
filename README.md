# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 25 of release 1.0, drawn by the command of `make lane-routed-picture` on the release build: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

Release 1.0 is commit d63862c, tagged `v1.0`. It is not signed off. Both levels were built from an empty build
folder by `make signoff` (started at 974dade and resumed at d4f67d0 with no lane stage run twice, as the run
record says), on the outlines of RTL freeze (lane 154.656 x 231.930 um, cluster 371.592 x
966.330 um), and `make handoff` built the hand-off views of both (run record *Release 1.0*).

- Lane, run 25: routed, repaired on the routed database, GDS. Sign-off gives SIGNOFF OPEN with 24 checks
  passing, routing, DRC (no marker), LVS, IR drop (0.57%, an estimate), equivalence, gatesim and power among
  them. Open: setup -75.9 ps at SS on 87 endpoints, shift-mode hold -2.2 ps at FF, port register skew
  57.5 ps, clock slew 111.7 ps at TT, and 25 pins over the slew limit (run record *Lane run 25*).
- Cluster, run E9 on the views of lane run 25: routed with no router violation, merged GDS. Sign-off gives
  SIGNOFF FAIL with 21 checks passing. Its one failed check (structure) names the 32 string input bits
  (127:120 of each slot) that the distributor drops by design, which commit 55a974a lists with their
  reason. Gatesim, equivalence, rtl, crossings, power and parasitics, which E8 could not run, pass. Open:
  setup -51.4 ps at SS on 195 endpoints (the distributor's steering), hold -4.4 ps at FF, clock slew
  69.2 ps at TT on one pin, 53 pins over the slew limit, the 264 `page_in` ports without a port buffer,
  IR drop 4.78% against 2% (an estimate), and 26 M4.W.3 DRC markers (run records *Cluster trial E9a* and
  *Release 1.0*).
- Own checks on the release: scan shift (every chain of both levels), four-state reset, latency (strings 3 to
  4 cycles, results 3, page bus 4 in each half), SLVT share, outline and channels pass. The IR sum (5.35%
  against 3%) and flat timing (setup -74.3 ps at SS, hold -10.4 ps at FF) fail.
- After the release, commit ff17f37 makes the project's own repair scripts apply the flow's list of cells not
  to use (in run 25 the repair stage put a delay cell on routed nets as a wire buffer). It is built to the
  lane's global route only.

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim, release 1.0) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both levels' final netlists (release 1.0) |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode |
| Lane routing | run 25: no global-route overflow, no router violation, DRC clean, GDS and hand-off views at three corners |
| Cluster clock trees and routing | run E9: trunk on M6 and M7, no router violation, GDS merged with the lane's, hand-off views at three corners; setup open |
| Full `signoff run` | release 1.0 at d63862c: lane run 25 SIGNOFF OPEN (24 passed), cluster run E9 SIGNOFF FAIL (21 passed) |
| Own checks on final netlists | release 1.0: scan shift, four-state reset, latency, outline and SLVT share pass; IR sum and flat timing fail |

## Targets and measured results

Figures come from release 1.0 (commit d63862c): lane run 25 and cluster run E9 on its views, built by
`make signoff`, with their sign-off runs and the own checks at that commit. Sign-off figures use extracted
parasitics and the kit's typical-only SRAM views with a 10% derate, so every timing and power figure that
passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 25, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E9, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.2% | lane run 25, sign-off |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E9 |
| Lane setup at SS, hold at FF | 0 | -75.9 ps, -2.2 ps in shift mode (sign-off) | lane run 25 |
| Cluster setup and hold | 0 | -51.4 ps at SS (distributor steering), -4.4 ps at FF, shift-mode hold -4.5 ps (sign-off) | cluster run E9 |
| Flat timing with parasitics | met | setup -74.3 ps at SS (inside a lane), -60.1 ps across a lane edge (`page_in`), hold -10.4 ps at FF (`make flat-timing` fails, estimate) | E9 with lane run 25 |
| Routing | no violation | lane 0 router violations, DRC deck clean; cluster 0 router violations, DRC 26 M4.W.3 markers | lane run 25, cluster run E9 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.57%, cluster 4.78%, sum 5.35% (VDD, sign-off, estimates; `make ir-sum` fails) | lane run 25, cluster run E9 |
| SLVT share | at most 35% | lane 14.8%, spine 11.2%, cluster with lanes 14.5% (`make slvt-share`) | lane run 25, cluster run E9 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 18 | sign-off of release 1.0 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 3 to 4, results 3, page bus 4 in each half | `make latency-cluster` on release 1.0 |
| Scan chains | every chain shifts | 2 of 2 lane chains and 18 of 18 cluster chains pass (longest 9,978 flops) | `make scan-shift-lane scan-shift-cluster` on release 1.0 |
| Reset, no control output unknown | none unknown | none unknown in either level | `make reset-x-lane reset-x-cluster` on release 1.0 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

- Lane setup (-75.9 ps at SS, 87 endpoints): 40 in the output queue, 42 page bus registers behind the delay
  that holds `page_in` (up to -12.3 ps) and 5 in the merge unit (up to -6.6 ps, against -77.9 ps on 913
  endpoints before the clock gate balance of run 25). The worst path runs through a delay cell (`HB1xp67`) that the repair stage put on a routed net as a
  wire buffer, because the project's own repair scripts did not apply the flow's list of cells not to use. Before
  the repair stage the route read -43.8 ps. Commit ff17f37 applies the list in every such script and frees the
  delay cells for hold repair alone; it is built to the lane's global route only, where it gives the same
  figures, and the repair stage's route with it was not run.
- Lane repair stage (`lane-eco`): on the final path. Its design-rule and setup repair decide on wire-load
  estimates for the nets they change (EST-0027), and in runs 24 and 25 it left setup 15 and 32 ps worse than
  the route it started from, while it mended hold.
- Lane clocks: port register skew 57.5 ps against the specification's 47.2 ps (96 of 387 registers, the
  output queue's `credit_in` the worst) and clock slew 111.7 ps at TT against 60 ps on 30 pins.
- Lane electrical: 25 pins over the slew limit at SS, the worst ten at or behind the repair stage's delay
  cells (up to 0.532 ns), the rest in the rewrite unit and the heap's scan inputs (up to 0.358 ns), and 3
  pins over the capacitance limit, all of them those delay cells. The 49 scan enable pins of the sort network
  that were at up to 377 ps on the global route are within the limit at sign-off.
- Cluster setup (-51.4 ps at SS, 195 endpoints, TNS -3.07 ns) in the distributor's steering
  (`pin_column` to `steer_valid`), which trial E9a's global route did not show; hold misses of 4.4 and 4.5 ps
  on single paths.
- Cluster `page_in`: the 264 ports stay without a port buffer, and the north lanes' `page_in` misses setup in
  the flat view by 60.1 ps and in the lane alone by 12.3 ps. The spine's registers see the clock later than
  the lanes' registers, and the budget counts from the spine's.
- Cluster IR drop 4.78% against 2% (VDD, at the lanes' pins), and the IR sum 5.35% against 3%. Both are
  estimates on typical-only SRAM power.
- Cluster DRC: 26 M4.W.3 markers near (345.2, 615.6 um), as in E8. Clock slew 69.2 ps at TT on one station
  register, and 53 pins over the slew limit in the distributor.
- Cluster sign-off configuration: commit 55a974a lists the 32 unread string bits, and the pending rows carry
  E9's figures since the release, but the cluster's sign-off was not run again with them.
- Collector: every pair now passes a station (design review, section South pair station and reset tree). The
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
From a clean clone of commit ecb19ed, with an empty `HOME`, `.ci/run` passed 13 of 13 steps, `make ci` in
1,076 s on 15 cores (a8459e6: 1,026 s). Later commits change run records and this file only.
