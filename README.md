# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 31, drawn by `make lane-routed-picture` at commit 80dc3e0: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. The newest lane build is run 31, the first routed build of the look-ahead merge
unit, in a build folder whose lane stage stamps equal those of commit 80dc3e0 and of every later commit, with
its sign-off run and the lane's own checks. The cluster was not built again on run 31's views: its newest
build is still run E13 on the views of lane run 29 (stage stamps of commit 323ad9d), so the cluster rebuilds
from synthesis at the head. Release 1.0 (commit d63862c, tag `v1.0`, lane run 25 and cluster run E9) is the
last release (run record *Release 1.0*).

- Lane, run 31: the look-ahead merge unit, the tree stage's SRAM clock leaves, the cells of the pocket east
  of the remap macro moved west after global placement, and the repair stage in three rounds, of which the
  later two size and swap cells only. Sign-off gives SIGNOFF OPEN with 26 checks passing: clocks,
  routing, DRC, LVS, IR drop and hold in every mode pass, and the merge unit's compare loop, which missed
  from run 9 to run 29, is within 5 ps. Open: setup -13.8 ps at SS on 3 endpoints (the page feed-through
  `page_in[56]` to `page_out[56]`, a merge unit write into a merge buffer and the look-ahead compare's
  `order[0]`) and 42 pins over the slew limit at SS (up to 0.658 ns, two
  nets routed round the index buffers and the output queue's inputs for six value bits) (run record *Lane
  run 31*).
- Cluster, run E13 on the views of lane run 29: routing, DRC, LVS, parasitics, IR drop and slew pass, and
  hold is met in every mode. Sign-off gives SIGNOFF FAIL with 25 checks passing: port register skew is
  50.2 ps on one of 765 registers (limit 47.2 ps). Open: setup -12.0 ps at SS on 14 endpoints (TNS
  -0.11 ns, a collector path between two trees) and 73 ports without a port buffer (run record *Cluster run
  E13*). Trial E14a took the tree stage's fix for that register (+47.0 to -18.5 ps of its tree's mean at the
  tree stage) and port buffers on `page_in` to global route on lane run 29, where setup and hold are met
  (+5.2 ps, +8.0 ps); it was not routed (run record *Cluster trial E14a*).
- Own checks on lane run 31: scan shift (both lane chains), four-state reset and the SRAM pin pads pass. The checks that need
  the cluster (latency, flat timing, the IR sum, SLVT share with lanes, outline and channels) last ran on
  E13 with lane run 29, where all passed but flat setup (-17.0 ps, the lanes' merge loop of run 29).

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14; the lane's merge unit changed since to a look-ahead compare (run record *Lane run 30*), routed and signed off in lane run 31 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim, lane run 31 and cluster run E13) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both levels' final netlists (lane run 31 and cluster run E13) |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode; leaf buffers and clock pins brought together; SRAM clock buffers on leaves of their own (run 31); clock slew and port register skew met (runs 28, 29 and 31) |
| Lane routing | run 31: no global-route overflow, no router violation after the repair stage's three rounds, DRC clean, no M4.W.3 pad with or without the SRAM pins, GDS and views at three corners |
| Cluster clock trees and routing | run E13: trunk on M6 and M7 with its wide segments drawn as shapes, leaves and repeaters for far clock pins, repair on the routed database with its open-net check, no router violation, DRC clean, GDS merged with the lane's; clock slew met, port register skew 50.2 ps on one register, setup open |
| Full `signoff run` | lane run 31 SIGNOFF OPEN (26 passed; lane run 29 OPEN, 26 passed) and cluster run E13 SIGNOFF FAIL (25 passed; port register skew, row added since); release 1.0: lane run 25 OPEN, cluster run E9 FAIL |
| Own checks on final netlists | lane run 31: scan shift, four-state reset and SRAM pin pads pass; lane run 29 and E13: scan shift, four-state reset, latency, outline, SLVT share, SRAM pin pads, IR sum and flat hold pass, flat setup fails |

## Targets and measured results

Lane figures come from lane run 31 (lane stage stamps of commit 80dc3e0) with its sign-off run and the lane's
own checks; cluster and two-level figures come from cluster run E13 on the views of lane run 29 (stage stamps
of commit 323ad9d), unless the row names another run. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10%
derate, so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 46,511 synthesized | lane run 31, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E13, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.9% (52.3% in run 29, `make outline`) | lane run 31, sign-off |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E13 |
| Lane setup at SS, hold at FF | 0 | -13.8 ps at SS on 3 endpoints (page feed-through, two merge unit paths), hold +1.8 ps at FF, shift mode met (sign-off) | lane run 31 |
| Cluster setup and hold | 0 | -12.0 ps at SS on 14 endpoints, hold met (sign-off) | cluster run E13 |
| Clock slew at TT, port register skew on `clk` at SS | 60 ps, 47.2 ps | lane 27.1 ps and 27.9 ps, cluster 39.2 ps and 50.2 ps on one register (sign-off) | lane run 31, cluster run E13 |
| Flat timing with parasitics | met | setup -17.0 ps at SS (the lanes' merge loop), hold +2.8 ps at FF (`make flat-timing` fails, estimate) | E13 with lane run 29 |
| Routing | no violation | lane and cluster 0 router violations, DRC decks clean at both levels | lane run 31, cluster run E13 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.63% (run 31), cluster 1.78% on the worst rail; sum 2.24% with lane run 29's 0.46% (`make ir-sum` passes) (sign-off, estimates) | lane run 31, cluster run E13 on lane run 29 |
| SLVT share | at most 35% | lane 14.9%, spine 10.7%, cluster with lanes 14.6% (`make slvt-share`) | lane run 29, cluster run E13 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 18 | sign-off of lane run 31 and cluster run E13 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 4, results 3, page bus 4 in each half | `make latency-cluster` on E13 |
| Scan chains | every chain shifts | 2 of 2 lane chains (run 31, longest 9,985 flops) and 18 of 18 cluster chains (E13, longest 9,978) pass | `make scan-shift-lane scan-shift-cluster` on lane run 31 and E13 |
| Reset, no control output unknown | none unknown | none unknown in either level | `make reset-x-lane reset-x-cluster` on lane run 31 and E13 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

Each item names its best figure, what limits it, and the attempts made on it.

- Lane setup, -13.8 ps at SS on 3 endpoints (run 31, TNS -0.03 ns): the page feed-through from `page_in[56]`
  to `page_out[56]`, 230 um from the north pin to the south register; then `u_merge/out_last` into the merge
  buffer `g_buffer[0].u_buffer_b` (-10.2 ps, an estimate on the SRAM's typical-only view) and
  `land_single[1]` to `order[0]` (-4.7 ps). The merge unit's compare loop, which missed by 17 to 56 ps from
  run 9 to run 29 through setup repair at placement, the clock gate balance and the repair stage, is within
  5 ps with the look-ahead merge unit (run record *Lane run 30*, reviewed in
  *Maxixe-DICT design review*, section Merge look-ahead compare). Placement's repair leaves some `page_in`
  pins driving more than 100 um of wire to their first buffer (`page_in[107]`: 58 fF, 309 ps at the global
  route); a buffer at each such pin, tried in the global-route repair, stopped with EST-0104 (run record
  *Lane run 31*).
- Lane electrical, 42 pins over 0.32 ns at SS, 2 at TT and FF (run 31): `u_back/merge_out_entry[10]` and
  `[74]` (0.658 and 0.545 ns), whose global routes go round the index buffers on M2 and M3, and the output
  queue's inputs for value bits 34 to 39 (0.34 to 0.38 ns). The repair stage's later rounds size and swap
  cells only, since buffering there stopped with RSZ-0074 on a net that had taken a removed hold buffer's
  loads. The SRAM clock pins, open in run 29, are met with leaves of their own.
- Lane hold is met in every mode and corner (run 31, +1.8 ps at FF): the repair stage reads the source
  constraints on its extraction, as sign-off does.
- Lane clocks are met: port register skew 27.9 ps at SS and clock slew 27.1 ps at TT (run 31).
- The repair stage's detailed route sessions stop with DRT-1231 on the scan enable pins of three unchanged
  flops in every round of run 31, one pin a session, and free that pin's net for the next session; each
  session takes about five minutes.
- Cluster setup, -12.0 ps at SS on 14 endpoints (E13, TNS -0.11 ns): the collector path from station 0's
  `control_out[2]` on row 0's tree to the bank registers on the spine's tree. The hold cell trim found no
  cell on it to swap. A second repair round stopped with RSZ-0074 on a net whose routed guides reached one
  of its two pins, so the cluster's stage runs one round. Lane run 31's second round stopped with the same
  error in design-rule repair, on a net that had taken a removed hold buffer's loads, and later rounds now
  size and swap cells only; the cluster's stop came in hold repair, which later rounds still run, so that
  change may not cover it.
- Cluster clocks: port register skew 50.2 ps at SS on `u_distributor/pin_column[5]` (E13, limit 47.2 ps;
  E12 42.8 ps): its clock passes the repeater and the leaf that the tree stage adds for a far clock pin,
  111.5 ps against about 46 ps for one leaf, and nothing balances them. Clock slew is met (39.2 ps). The
  tree stage now hangs such a leaf on the nearest leaf-feeding net at its old leaf's depth and lifts its
  repeater one level where that brings it nearer the tree's mean: in trial E14a, +47.0 to -18.5 ps at the
  tree stage (run record *Cluster trial E14a*); not yet routed.
- Cluster electrical: 73 ports without a port buffer, the `page_in` ports among them, which stay direct
  because a port buffer would take more than their setup margin (run record *Cluster trial E9a*).
  With lane run 29 the `page_in` paths keep at least +41.5 ps in flat timing, so they now get port buffers
  (778 input buffers in trial E14a, whose global-route repair ends at +5.2 ps); not yet routed. Slew is met
  since E13.
- Flat setup -17.0 ps at SS (E13 with lane run 29): the lanes' merge loop in every copy, then the collector
  path at -13.2 ps. Flat hold is met (+2.8 ps). The cluster has not been built on lane run 31's views, so
  flat timing, the IR sum, the SLVT share with lanes and the latency check have not run on lane run 31.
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
From a clean clone of commit ccb6638, with an empty `HOME`, `.ci/run` passed 13 of 13 steps in about 913 s on
15 cores. Later commits change this file only.
