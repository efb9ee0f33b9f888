# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 29, drawn by `make lane-routed-picture` at commit b46ef00: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. The newest build is lane run 29 and cluster run E13 on its views, in one build
folder whose stage stamps equal those of commit 323ad9d, with their sign-off runs and the own checks. Later
commits change the repair stage's script and the lane's merge unit, so both levels rebuild from there (see
Open items). Release 1.0 (commit d63862c, tag `v1.0`, lane run 25 and cluster run E9) is the last release
(run record *Release 1.0*).

- Lane, run 29: run 28's route with the repair stage run again in three rounds, two functional and one in
  scan shift, each on the extracted route of the one before. Sign-off gives SIGNOFF OPEN with 26 checks
  passing: clocks, routing, DRC, LVS and IR drop (0.46%, an estimate) pass, and shift-mode hold is met.
  Open: setup -17.0 ps at SS (the merge unit's compare loop, 118 endpoints), hold -12.8 ps at FF on
  `page_in[3]`, and 22 pins over the slew limit (up to 0.461 ns, the SRAM clock leaf and two slew buffers of
  the last functional round) (run record *Lane run 29*).
- Cluster, run E13 on the views of lane run 29: routing, DRC, LVS, parasitics, IR drop and slew pass, and
  hold is met in every mode. Sign-off gives SIGNOFF FAIL with 25 checks passing: port register skew is
  50.2 ps on one of 765 registers (limit 47.2 ps). Open: setup -12.0 ps at SS on 14 endpoints (TNS
  -0.11 ns, a collector path between two trees) and 73 ports without a port buffer (run record *Cluster run
  E13*).
- Own checks on lane run 29 and E13: scan shift (every chain of both levels), four-state reset, latency,
  SLVT share, outline and channels, the IR sum, the SRAM pin pads and flat hold pass; flat setup fails at
  -17.0 ps, the lanes' merge loop.

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14; the lane's merge unit changed since to a look-ahead compare (run record *Lane run 30*), not yet built past placement |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim, lane run 29 and cluster run E13) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both levels' final netlists (lane run 29 and cluster run E13) |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode; leaf buffers and clock pins brought together; clock slew and port register skew met (runs 28 and 29) |
| Lane routing | run 29: no global-route overflow, no router violation after the repair stage's three rounds, DRC clean, no M4.W.3 pad with or without the SRAM pins, GDS and views at three corners |
| Cluster clock trees and routing | run E13: trunk on M6 and M7 with its wide segments drawn as shapes, leaves and repeaters for far clock pins, repair on the routed database with its open-net check, no router violation, DRC clean, GDS merged with the lane's; clock slew met, port register skew 50.2 ps on one register, setup open |
| Full `signoff run` | lane run 29 SIGNOFF OPEN (26 passed) and cluster run E13 SIGNOFF FAIL (25 passed; port register skew, row added since); release 1.0: lane run 25 OPEN, cluster run E9 FAIL |
| Own checks on final netlists | lane run 29 and E13: scan shift, four-state reset, latency, outline, SLVT share, SRAM pin pads, IR sum and flat hold pass; flat setup fails |

## Targets and measured results

Figures come from lane run 29 and cluster run E13 on its views, in one build folder whose stage stamps equal
those of commit 323ad9d, with their sign-off runs and the own checks, unless the row names another run. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10%
derate, so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 29, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E13, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.3% | lane run 29, sign-off and `make outline` |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E13 |
| Lane setup at SS, hold at FF | 0 | -17.0 ps at SS, -12.8 ps at FF, shift mode met (sign-off) | lane run 29 |
| Cluster setup and hold | 0 | -12.0 ps at SS on 14 endpoints, hold met (sign-off) | cluster run E13 |
| Clock slew at TT, port register skew on `clk` at SS | 60 ps, 47.2 ps | lane 39.2 ps and 33.6 ps, cluster 39.2 ps and 50.2 ps on one register (sign-off) | lane run 29, cluster run E13 |
| Flat timing with parasitics | met | setup -17.0 ps at SS (the lanes' merge loop), hold +2.8 ps at FF (`make flat-timing` fails, estimate) | E13 with lane run 29 |
| Routing | no violation | lane and cluster 0 router violations, DRC decks clean at both levels | lane run 29, cluster run E13 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.46%, cluster 1.78% on the worst rail, sum 2.24% (`make ir-sum` passes) (sign-off, estimates) | lane run 29, cluster run E13 |
| SLVT share | at most 35% | lane 14.9%, spine 10.7%, cluster with lanes 14.6% (`make slvt-share`) | lane run 29, cluster run E13 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 18 | sign-off of lane run 29 and cluster run E13 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 4, results 3, page bus 4 in each half | `make latency-cluster` on E13 |
| Scan chains | every chain shifts | 2 of 2 lane chains and 18 of 18 cluster chains pass (longest 9,978 flops) | `make scan-shift-lane scan-shift-cluster` on lane run 29 and E13 |
| Reset, no control output unknown | none unknown | none unknown in either level | `make reset-x-lane reset-x-cluster` on lane run 29 and E13 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

Each item names its best figure, what limits it, and the attempts made on it.

- Lane setup, -17.0 ps at SS (run 29, 118 endpoints, TNS -0.49 ns): the merge unit's compare loop, which
  has missed since run 9. Attempts: the compare moved into a register (run 11, -903 ps, undone), setup
  repair at placement (run 13), the clock gate balance (run 25), and the repair stage on the routed lane
  with the hold cell trim, in three rounds in run 29 (runs 24 to 29). The look-ahead merge (run record
  *Lane run 30*, reviewed in *Maxixe-DICT design review*, section Merge look-ahead compare) takes the
  116-bit compare out of the loop and is proven equal to the former merge unit at its ports. At placement
  the lane then meets setup (+3.4 ps on the merge buffer's read data into the new compare register, an
  estimate on the SRAM's typical-only view, with the loop at +226 ps). It is in the RTL from commit
  e8efecb and has not been built past placement.
- Lane hold, -12.8 ps at FF on `page_in[3]` (run 29). The repair stage counted the port delays from the
  reference register that the flow's written constraints name, about 18 ps from sign-off's. The stage now
  reads the source constraints on its own extraction, as sign-off does; timed by hand on run 29's second
  round, it then read -13.7 ps and met hold with 16 delay cells. Its incremental global route needed
  `-allow_congestion` for one unit of overflow. Neither change has been through a build.
- Lane electrical, 22 pins over 0.32 ns at SS (run 29): seven SRAM clock buffer inputs on one leaf of the
  macro tree (up to 0.461 ns), and the loads of two slew buffers that the repair stage's second round put
  at slow drivers, which no later round timed on extracted wires. A split of the leaf after routing moved
  the SRAM clocks by up to 155 ps and was not taken (run record *Lane run 29*). A rework of the tree
  stage's SRAM clock leaves (branch `sram-clock-tree`) gives the SRAM clock buffers leaves of their own,
  but its global-route repair stopped with GRT-0116, so it is kept off the flow and has no run record yet.
- Lane clocks are met since run 28: port register skew 33.6 ps and clock slew 39.2 ps (run 29).
- Cluster setup, -12.0 ps at SS on 14 endpoints (E13, TNS -0.11 ns): the collector path from station 0's
  `control_out[2]` on row 0's tree to the bank registers on the spine's tree. The hold cell trim found no
  cell on it to swap. A second repair round stopped with RSZ-0074 on a net whose routed guides reached one
  of its two pins, so the cluster's stage runs one round; that was not traced.
- Cluster clocks: port register skew 50.2 ps at SS on `u_distributor/pin_column[5]` (E13, limit 47.2 ps;
  E12 42.8 ps): its clock passes the repeater and the leaf that the tree stage adds for a far clock pin,
  111.5 ps against about 46 ps for one leaf, and nothing balances them. Clock slew is met (39.2 ps).
- Cluster electrical: 73 ports without a port buffer, the `page_in` ports among them, which stay direct
  because a port buffer would take more than their setup margin (run record *Cluster trial E9a*).
  With lane run 29 the `page_in` paths keep at least +41.5 ps in flat timing, so this can be tried again.
  Slew is met since E13.
- Flat setup -17.0 ps at SS (E13 with lane run 29): the lanes' merge loop in every copy, then the collector
  path at -13.2 ps. Flat hold is met (+2.8 ps).
- Cluster routing and DRC are met since E12. The repair stage's route sessions find open nets by
  extraction and route them again at both levels; no build has had one since E11, so that path is not
  exercised. Why E11's route opened `clk_trunk_8` is not known.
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
| `make slvt-share outline flat-timing ir-sum sram-pin-pads` | SLVT share, utilization, outline and channels, flat timing with parasitics, the two levels' IR drop added, and the M4 width rule on the lane with its SRAM pins drawn and without them |
| `make collector-bench` | the collector alone with eight lane output queues: result order, grant rules and the bound on grants that pass a lane, then one run with the bound lowered to 7, which must fail |
| `make flow-tests measure-bad reset-x-bad latency-bad scan-shift-broken lane-ir-sources-bad` | show that each own check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`.
From a clean clone of commit d3eb3c3, with an empty `HOME`, `.ci/run` passed 13 of 13 steps in about 940 s on
15 cores. Later commits change this file, one run record, the pending list, and the names of two local
variables in the merge unit's part compare (sign-off's lane design, bench, coverage and mutants and the
cluster's design and bench pass on it).
