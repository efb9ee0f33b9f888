# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed cluster](doc/images/cluster_routed.png) ![Routed lane](doc/images/lane_routed.png)

Routed cluster C11 and lane run 20, drawn by `make cluster-routed-picture lane-routed-picture`: macros and lane blocks in blue, standard-cell rows in sand (khaki where logic is dense), and signal wiring of two layers (lane M4 and M5, cluster M5 and M7) in orange and purple, shaded by density.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the lane's port budgets are derived in
[doc/budgets.rst](doc/budgets.rst), and every run that decided something is recorded in [runs/](runs/).

## Status

The design is not signed off. At the head of `main` the flow builds the outlines of RTL freeze. Lane run 24
on it routes globally with no overflow, repairs to -2.8 ps setup and +3.8 ps hold with global-route
parasitics, and routes in detail with 8 violations left. With extracted parasitics the routed lane reads
-62.4 ps setup and -3.6 ps hold; the repair stage fixed both in its session, but its detailed route stopped
with DRT-1231, so run 24 has no final database or sign-off run. Cluster runs E1 to E7 on the new outline
stopped at global routing (see Open items). The last routed
databases, lane run 20 and cluster run C11 on the old outline, had a final database, netlist, SPEF and GDS built by `make`, and both had a full `signoff run` (the lane's DRC is clean; the
cluster's DRC deck finds M6 width markers at its power via stacks):

- Lane, run 20: SIGNOFF OPEN with 24 checks passing, DRC, LVS, routing, equivalence, gatesim, crossings
  and power among them, and none failing. Open, each under its row in `signoff/pending`: slack (setup
  -55.2 ps, hold -79.0 ps), clocks (port register skew 93.6 ps, clock slew 172.7 ps), electrical (data
  slew on 92 pins), ir (5.66% against 1%) and record (runs/lane_route_second.rst).
- Cluster, run C11 on the hand-off views of lane run 19: SIGNOFF FAIL with 22 checks passing, LVS,
  equivalence, gatesim, crossings and power among them. Failed: ir (5.03% against 2%), drc (918 M6 width
  markers at the power via stacks), clocks, electrical, record, and routing, whose rules item was killed for
  memory in that run and passed when run alone; open: slack (setup -250.2 ps, hold -41.0 ps) and levels (the
  lane is not signed off). The timing misses come from the spine's clock tree of about
  1.07 ns (runs/cluster_route_second.rst).

Every miss stands in `signoff/pending` with its figure. The flow's own repair stage on the routed lane
(`lane-eco`) failed in its detailed route and is not on the way to the final database.

RTL freeze: the RTL and models are frozen at commit 63f5b14. A later RTL change needs a reason from a
report, a review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL and on both levels' netlists (sign-off's bench and gatesim) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of both final netlists |
| Lane clock trees | built; SRAM clock pins 36 to 73 ps before the registers' mean; ring tree delayed to the core tree's mean for shift mode |
| Lane routing | run 20: no overflow, no violation, GDS and hand-off views at three corners |
| Cluster clock trees and routing | run C11: no violation, GDS merged with the lane's; setup and hold open |
| Full `signoff run` | lane: SIGNOFF OPEN (run 20); cluster: SIGNOFF FAIL (run C11) |
| Own checks on final netlists | all run; flat timing and the IR sum fail (see below) |

## Targets and measured results

Lane figures come from run 20, built from commit 41e1d5b with the repair stage taken off the final path
(commit 59face8), and its sign-off run at commit e8e3124; cluster figures come from run C11, built from commit f57f2b6's flow on the hand-off views
of lane run 19. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10%
derate, so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.679, eight lanes 1.610 | cluster bench `three_lanes`, `eight_lanes` ([runs/cluster_result_rate.rst](runs/cluster_result_rate.rst)) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | [runs/lane_net_width.rst](runs/lane_net_width.rst) |
| Lane cells | ceiling 50,000 (synthesized) | 45,189 synthesized | lane run 20, sign-off |
| Spine cells | ceiling 30,000 | 26,413 placed (C5) | cluster run C5 |
| Lane utilization, outline 3:2 | 53% | 55.3%, ratio 1.505 (`make outline` passes) in run 20; outline 154.656 x 231.930 um adopted from run 21 (50.5% at placement), not yet routed | lane runs 20, 21 |
| Cluster channels | at most 12 um | 10.53 um, columns mirrored (`make outline` passes) | cluster run C11 |
| Lane setup at SS, hold at FF | 0 | -55.2 ps, -79.0 ps (sign-off) | lane run 20 |
| Cluster setup and hold | 0 | -250.2 ps at SS, -41.0 ps at SS (sign-off, lane views of run 19) | cluster run C11 |
| Flat timing with parasitics | met | setup -287.3 ps at SS, hold -123.5 ps at FF (`make flat-timing`, fails) | C11 with lane run 19 |
| Routing | no violation | lane 0, cluster 0 (router); cluster DRC 918 M6 width markers at the power via stacks | runs 20, C11 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 5.66%, cluster 5.03% (VDD, sign-off), 10.69% added (`make ir-sum`, fails) | runs 20, C11 |
| SLVT share | at most 35% | lane 15.5%, spine 9.1%, cluster with lanes 15.0% (`make slvt-share`) | lane run 20, cluster run C11 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 17 | `make ci` |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 3 to 4, results 2 to 3, page bus 4 in each half, halves equal (`make latency-cluster` passes) | C11 with lane run 19 |
| Scan chains | every chain shifts | 2 of 2 lane chains (run 20) and 18 of 18 cluster chains (C11 with lane run 19) pass; longest 9,978 flops | `make scan-shift-lane scan-shift-cluster` |
| Reset, no control output unknown | none unknown | none unknown at either level | `make reset-x-lane` (run 20), `make reset-x-cluster` (C11) |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models;
without it the spine's deep clock tree raced the lanes' port registers (runs/own_checks_first.rst). The
cluster's own checks ran on C11 with the lane netlist of run 19, on whose views C11 was built.

## Open items

The flow carries the outlines of RTL freeze (lane 154.656 x 231.930 um, cluster 371.592 x 966.330 um), but
no run on them has reached a routed database. The sign-off figures in the table above therefore still come
from lane run 20 and cluster run C11 on the old outline, and the lane misses its outline goal
(`dict_lane:goals`).

- Lane routing: run 23's global route did not converge over the east column's table banks, where lookup,
  stash and confirm cells in the strip behind the banks crossed the column in its 2.16 um bank gap. Run 24
  (commits d2fb6cf to 3655444) stands the east banks on the column's outer side: a quick route of its
  placement fell from 2,974 to 1,559 units and reached none after 10 iterations, and the flow's global
  route had no overflow. The stock repair inside the global-route stage stopped with GRT-0183, so it now
  runs in a session of its own, and no repair after placement times `scan_en` (both sign-off modes hold it
  constant), which had added over 2,000 cells and broken detailed placement beside the output queue's
  region. After that repair two slew misses remain: back-end AO21 drivers to the ping-pong buffers' write
  data (632 ps at SS) and a register-tree net that crosses the heap to seven leaf buffers (405 ps at their
  inputs). Its detailed route, now stopped at iteration 30, ended with 8 violations at the heap's south-east
  corner and the index buffer's pin edge, two of them shorts (runs/lane_route_fifth.rst). The repair stage
  read -62.4 ps setup (979 endpoints) and -3.6 ps hold with extracted parasitics, repaired to +5.2 ps and
  +5.0 ps in its session, and stopped in its detailed route with DRT-1231 on a scan enable pin of an
  untouched cell; the remedy (destroy those nets' wires and route again) is not in `eco.tcl` yet.
- Lane power grid: wide M5 strap pairs over every macro column were estimated at 0.78% drop (resistor model
  only, before the thinning below). Their via stacks to the rails are thinned to what the rails need (850
  of 5,889 on VDD kept), which removed the grid as a cause of overflow. No sign-off IR run was made on it.
- Lane placement: the output queue is held west of the west column, beside its ports, which cut the quick
  route of the placed lane from 4,332 overflow units (run 22) to 1,317 in a trial placement.
- Lane clocks: clock gates are placed at their flops before the tree. On run 22's tree the page bus
  registers sit 28 to 33 ps after the mean in the flow's estimate (limit 47.2 ps). Leaves of their own at
  each edge were tried and gave up to 83.7 ps, so they are not used. The clock trees' non-default rules are
  taken off before global routing.
- Lane setup: -55.2 ps in run 20 in the merge unit; +1.7 ps after the tree in run 23. The look-ahead merge
  was not tried.
- Repair stage on the routed lane: on the final path with a 5 ps hold margin. On run 24 it repaired in its
  session and then stopped in its detailed route (DRT-1231, see above). It also adds the kit's smallest hold
  buffer ahead of endpoints that hold repair leaves (`flow/common/hold_cells.tcl`); run 24 needed none.
- Cluster clock: the trunk is balanced to the lane registers' mean arrival, which each lane view now
  carries, and the balance stops the stage on a tree left beyond 13 ps. Only the trunk's guides are moved
  onto M6 and M7 after global routing; M6 for every clock net stopped global routing (GRT-0229). Cluster
  run E5 routes globally with no overflow (runs/cluster_trunk_first.rst). After the tree it reads -63.2 ps
  setup on lane result requests into the collector's grant logic and -45.6 ps hold at lane `page_in`
  pins, in the flow's view with lane views of run 22's tree; 1,562 hold buffers against C11's 8,795.
  Placement parasitics put each trunk stage at about 98 ps at SS; the global route read back with the
  trunk's guides puts it at about 38 ps and the lane pins at about 310 ps. A repair session after the
  global route (`route_repair.tcl`) now works on those figures: E7, on lane run 24's tree views, ends at
  -14.4 ps setup (the same request path) and -18.9 ps hold on the north lanes' `page_in`, whose inputs
  have no setup slack for more delay. The trees are balanced at SS, and at FF the spine's registers come
  about 46 ps before the lanes'; a lane budget for `page_in` that allows for it needs a new lane run
  (runs/cluster_route_repair.rst). Review items CT-3 (derates in the margin) and CT-6 (trunk insertion, not
  yet measured with extracted parasitics) are open.
- Cluster power grid: via stacks bounded to 8 x 2 cuts, doubled spine M5, and drop fed at the chip's straps
  above M9 (486 points). On C11's spine this read 1.17%, without the lanes' current.
- Collector: the grant select was restructured (814 ps against 1,353 ps in a quick synthesis, grants
  proven unchanged, review GS-1 to GS-7 in doc/design_review.rst). The bench of the collector alone checks
  the fairness bound in CI, but no run depends on the 8-cycle cap alone (GS-4) and the credit limit is
  never reached (GS-5).
- Spine: the stations no longer carry input bits 127:120 or the column bits after steering (186 flops).
- Hand-off: `make handoff`, `make bus-plan` and `make flat-interfaces` are written and were tried on C11's
  database by their scripts; the make targets themselves have not run. doc/bus_plan.rst,
  doc/integration.rst and doc/budgets.rst carry figures from C11 with lane run 19.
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
From a clean clone of commit 147b551, with an empty `HOME`, `make ci` passed 13 of 13 steps in 1,357 s on 15 cores,
beside a detailed route of the lane on 8 threads (1,198 s alone at 7de860f); the commits after it change only
the README, the run records and `signoff/pending`.
