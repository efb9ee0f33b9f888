# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 28, drawn by `make lane-routed-picture` at commit 2eee2f5: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. The newest build is lane run 28 and cluster run E12 on its views, both rebuilt
from synthesis in one build folder at commits whose stage stamps equal those of c27f030, with their sign-off
runs and the own checks. Release 1.0 (commit d63862c, tag `v1.0`, lane run 25 and cluster run E9) is the
last release (run record *Release 1.0*).

- Lane, run 29: run 28's route with the repair stage run again in three rounds, two functional and one in
  scan shift, each on the extracted route of the one before. Sign-off gives SIGNOFF OPEN with 26 checks
  passing: clocks, routing, DRC, LVS and IR drop (0.46%, an estimate) pass, and shift-mode hold is met.
  Open: setup -17.0 ps at SS (the merge unit's compare loop, 118 endpoints), hold -12.8 ps at FF on
  `page_in[3]`, and 22 pins over the slew limit (up to 0.461 ns, the SRAM clock leaf and two slew buffers of
  the last functional round) (run record *Lane run 29*).
- Cluster, run E12 on the views of lane run 28: clock slew, port register skew, routing, LVS, parasitics and
  IR drop pass, and hold is met in every mode. Open: setup -58.6 ps at SS on 8 endpoints (TNS -0.17 ns; a
  collector path through a hold cell between two trees, and `page_in[106]` of lanes 3 and 7 at -23.3 ps,
  against -45.6 ps on 189 endpoints in E11), one pin at 0.338 ns of slew, and 73 ports without a port
  buffer (run record *Cluster run E12*).
- Own checks on lane run 28 and E12: scan shift (every chain of both levels), four-state reset, latency,
  SLVT share, outline and channels, and the SRAM pin pads (with and without the pins) pass.

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim, lane run 28 and cluster run E12) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both levels' final netlists (lane run 28 and cluster run E12) |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode; leaf buffers and clock pins brought together; clock slew and port register skew met (run 28) |
| Lane routing | run 28: no global-route overflow, no router violation after the repair stage, DRC clean, no M4.W.3 pad with or without the SRAM pins, GDS and views at three corners |
| Cluster clock trees and routing | run E12: trunk on M6 and M7 with its wide segments drawn as shapes, leaves and repeaters for far clock pins, repair on the routed database with its open-net check, no router violation, DRC clean, GDS merged with the lane's; clocks met, setup open |
| Full `signoff run` | lane run 28 SIGNOFF FAIL (25 passed; stale clocks row, since removed) and cluster run E12 SIGNOFF FAIL (24 passed; stale clocks and routing rows, since removed); release 1.0: lane run 25 OPEN, cluster run E9 FAIL |
| Own checks on final netlists | lane run 28 and E12: scan shift, four-state reset, latency, outline, SLVT share, SRAM pin pads and IR sum pass; flat setup and flat hold fail |

## Targets and measured results

Figures come from lane run 28 and cluster run E12 on its views, built in one build folder at commits whose
stage stamps equal those of c27f030, with their sign-off runs and the own checks, unless the row names
another run. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10%
derate, so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 28, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E12, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.3% | lane run 28, sign-off and `make outline` |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E12 |
| Lane setup at SS, hold at FF | 0 | -47.8 ps at SS, -13.5 ps at FF, -3.5 ps in shift mode at FF (sign-off) | lane run 28 |
| Cluster setup and hold | 0 | -58.6 ps at SS on 8 endpoints, hold met (sign-off) | cluster run E12 |
| Clock slew at TT, port register skew on `clk` at SS | 60 ps, 47.2 ps | lane 39.2 ps and 33.5 ps, cluster 46.7 ps and 42.8 ps (sign-off) | lane run 28, cluster run E12 |
| Flat timing with parasitics | met | setup -59.3 ps at SS (collector), hold -3.5 ps at FF (lane scan input) (`make flat-timing` fails, estimate) | E12 with lane run 28 |
| Routing | no violation | lane and cluster 0 router violations, DRC decks clean at both levels | lane run 28, cluster run E12 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.46%, cluster 1.78% (VDD) and 1.58% (VSS), sum 2.24% (`make ir-sum` passes) (sign-off, estimates) | lane run 28, cluster run E12 |
| SLVT share | at most 35% | lane 14.9%, spine 10.8%, cluster with lanes 14.6% (`make slvt-share`) | lane run 28, cluster run E12 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 18 | sign-off of lane run 28 and cluster run E12 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 4, results 3, page bus 4 in each half | `make latency-cluster` on E12 |
| Scan chains | every chain shifts | 2 of 2 lane chains and 18 of 18 cluster chains pass (longest 9,978 flops) | `make scan-shift-lane scan-shift-cluster` on lane run 28 and E12 |
| Reset, no control output unknown | none unknown | none unknown in either level | `make reset-x-lane reset-x-cluster` on lane run 28 and E12 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

Each item names its best figure, what limits it, and the attempts made on it.

- Lane setup, -47.8 ps at SS (run 28), on page bus bits, then the merge unit's compare loop at -15.7 ps.
  The page bus paths sit in the window that the 580 ps `page_in` budget and its -50 ps minimum leave, and
  the repair stage times the nets that it changes without extracted parasitics, so it put five delay cells
  on `page_in[106]` (66.7 ps of hold slack once extracted) and left `page_in[3]` 13.5 ps short of hold at
  FF. Counting delay cells as hold buffers in the trim takes three of the five out on the sign-off
  parasitics (timed, not built); since the repair stage starts again from the route stage's database, the
  trim can only reach its own delay cells in a second repair round, which the flow does not have yet. The merge loop has missed since run 9. Attempts: the compare moved into a
  register (run 11, -903 ps, undone), setup repair at placement (run 13), the clock gate balance (run 25),
  and the repair stage on the routed lane with the hold cell trim (runs 24 to 28). The look-ahead merge of
  run 30 takes the 116-bit compare out of the loop and is proven equal to the merge unit of run 28 at its
  ports. At placement the lane meets setup (+3.4 ps, on the buffer read data into the new compare register,
  with the loop at +226 ps), but it has not been built past placement (run record *Lane run 30*).
- Lane shift-mode hold, -3.5 ps at FF on one scan input (run 28), after the shift-mode hold repair that
  the lane now runs after its global-route repair (-1.9 ps on another path in run 27).
- Lane electrical, 29 pins over 0.32 ns at SS (run 28): the inputs of the SRAM clock buffers on one leaf of
  the macro tree, one `BUFx12f` driving 13 of them over about 550 um of wire (up to 0.461 ns), and twelve
  loads of one lookup unit net. Run 27's leaf had 81 fF of wire against 102 fF and no pin over 0.316 ns.
  The leaf needs splitting near the SRAMs at the tree stage.
- Lane clocks are met since run 28: port register skew 33.5 ps and clock slew 39.2 ps, after leaf buffers
  and clock pins were brought together and the buffers across macros kept at their driver's depth (run
  record *Lane build 28a*).
- Cluster setup, -58.6 ps at SS on 8 endpoints (E12, TNS -0.17 ns): a collector path from station 0's
  `control_out[2]` on row 0's tree to `bank_reserved[2]` on the spine's tree, through a `HB4xp67` hold
  cell (116 ps at SS) on a net with seven loads. The hold path that needs it ends at `bank_owner[30]`,
  with 45.0 ps of hold slack at FF, so a smaller cell or one on that branch alone would give most of the
  116 ps back. Not yet attempted.
- Cluster `page_in`, -23.3 ps at SS on bit 106 of lanes 3 and 7 (E12; -45.6 ps on 189 endpoints in E11):
  the lane's view carries the five delay cells that lane run 28's repair stage put on that bit, and the
  next bit has margin in flat timing (+42.0 ps). Attempts: the lane's `page_in` minimum of -50 ps (lane run
  25), the repair stage on the routed cluster (E10), the hold cell trim at the lane's page registers (lane
  run 26), and the lane's 580 ps budget (lane run 28). The delay cell trim of the lane is the next step.
  The `page_in` ports stay without a port buffer for the same reason.
- Flat setup -59.3 ps at SS and flat hold -3.5 ps at FF (E12 with lane run 28): the collector path above,
  and the lanes' shift-mode miss on the scan input of `res_out_data[69]`, seen in every copy.
- Cluster electrical: one pin at 0.338 ns of slew (`u_distributor/steer_data[906]`, E12), which the repair
  stage left against its 0.304 ns target, not traced; 73 ports without a port buffer (265 in E11).
- Cluster clocks, routing and DRC are met since E12: the far pins of trees without leaf buffers get leaves,
  the trunk's wide segments are drawn as shapes after the detailed route, and the lane's macro straps end
  clear of the register file's bars. The repair stage's route sessions find open nets by extraction and
  route them again at both levels; E12 had none. Why E11's route opened `clk_trunk_8` is not known.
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
From a clean clone of commit 8097a5c, with an empty `HOME`, `.ci/run` passed 13 of 13 steps, `make ci` in 929 s on 15
cores. Later commits change this file, two run records, comments in `flow/common/hold_trim.tcl` and
`scripts/measure.mk`, and how `scripts/sram_pin_pads.py` writes its lone-pad clearance (no change in behaviour).
