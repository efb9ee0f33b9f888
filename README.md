# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed cluster](doc/images/cluster_routed.png) ![Routed lane](doc/images/lane_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the lane's port budgets are derived in
[doc/budgets.rst](doc/budgets.rst), and every run that decided something is recorded in [runs/](runs/).

## Status

The design is not signed off. The lane's first full `signoff run` (run 19) gave SIGNOFF FAIL: 19 checks pass,
including DRC, LVS and equivalence; gatesim, structure, crossings, power, ir, clocks, electrical and
record fail, and routing and slack (setup -60.5 ps, hold -253.8 ps) are open, each listed in
`signoff/pending`. The cluster has no full run yet. Both levels
have been routed once. The cluster (run C10) routed with no violation, on views of the lane taken after its
clock tree. The lane (run 19) routed with 5 M4 spacing faults where stacked SRAMs abut, and has a final
database, netlist, SPEF, GDS and hand-off views; the cluster's GDS merge has run.

RTL freeze: the RTL and models are frozen at commit 63f5b14. A later RTL change needs a reason from a
report, a review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14 |
| Lane and cluster benches, coverage, mutants | pass on the RTL (`make ci`) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped and chains stitched by location at both levels; shift simulation passes on every chain (post-tree netlists) |
| Lane clock trees | built; SRAM clock pins 55 to 99 ps before the registers' mean |
| Lane routing | routed (run 19): no global-route overflow, 5 DRC faults at abutting SRAMs; GDS written |
| Cluster clock trees and routing | routed with no violation on post-tree lane views (run C10); setup and hold open |
| GDS, lane hand-off views | both GDS built; lane views at three corners built |
| Full `signoff run` | lane: SIGNOFF FAIL (run 19, see runs/lane_route_first.rst); cluster: not run |
| Own checks on final netlists | run on the cluster's final netlist with the lane's post-tree netlist (see below); flat timing and IR sum not run |

## Targets and measured results

Layout figures come from the runs named, made with the flow as committed up to c6ea891; the own checks ran at commit 735f027. Layout figures before routing use placement-estimated
or global-route parasitics and the kit's typical-only SRAM views with a 10% derate, so they are estimates;
none is a sign-off figure yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | [runs/lane_net_width.rst](runs/lane_net_width.rst) |
| Lane cells | ceiling 50,000 (synthesized) | 45,201 synthesized, 55,223 after the clock tree | lane run 17 |
| Spine cells | ceiling 30,000 | 26,413 placed (C5) | cluster run C5 |
| Lane utilization, outline 3:2 | 53% | 56.5% after the clock tree, ratio 1.505 (`make outline`: utilization fails); recomputed outline 154.656 x 231.930 um | lane run 17 |
| Cluster channels | at most 12 um | 10.53 um, columns mirrored (`make outline` passes) | cluster run C10 |
| Lane setup at SS | 0 | -15.9 ps after repair at global route | lane run 18 |
| Lane hold at FF | 0 | -78.2 ps after the clock tree (repair stopped) | lane runs 17 and 19 |
| Cluster setup and hold | 0 | -406.9 ps and -37.3 ps after the clock tree, flow's view | cluster run C10 |
| Routing | no violation | cluster 0 (C10); lane 5 M4 spacing faults (run 19) | runs C10, 19 |
| SLVT share | at most 35% | lane 13.6%, spine 9.9%, cluster with lanes 13.3% (`make slvt-share`) | lane run 17, cluster run C10 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 17 | `make ci` |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 3 to 4, results 2, page bus 4 in each half (all pass); the same run fails its result-content check on lanes 0, 1, 4 and 5 (a listed miss) | `make latency-cluster` |
| Scan chains | every chain shifts | 18 of 18 cluster chains and 2 of 2 lane chains pass; longest 9,978 flops | `make scan-shift-cluster scan-shift-lane`, post-tree netlists |
| Reset, no control output unknown | none unknown | none unknown at either level (post-tree lane netlist) | `make reset-x-lane reset-x-cluster` |
| Static IR drop per rail | 3% (lane 1%, top 2%) | not run by sign-off yet | |
| Flat timing with parasitics | met | not run: the lane has no extracted SPEF yet | |

The own checks marked with post-tree netlists ran on the cluster's final netlist (run C10) with the lane's
netlist after its clock tree (run 19), because the routed lane was not finished then. All of them are zero-delay
simulations. The latency run checks the results at the pins as well as counting cycles, and on this netlist
the results of the four lanes nearest the ports came out wrong or unknown (8 failures), while the same
testbench passed on the placed cluster netlist and on the RTL. The cause is not found yet; a race between
the spine's deep clock tree and the lanes' in zero-delay simulation is suspected and not confirmed.

## Open items

- The cluster needs its full `signoff run`; the lane's failing checks need their fixes. The lane's
  stacked SRAMs need a gap of a few tracks, which removes its 5 routing faults. Every miss then goes into `signoff/pending` with its figure;
  the rows there now list what is known to fail.
- Hold in the lane: repair after the tree stopped at -78.2 ps on scan inputs whose chain neighbours sit
  behind other clock gates, and hold repair with global-route parasitics was too slow to run (about 8 s an
  endpoint). A chain order that follows the clock tree's leaves, or a hold ECO on the routed lane, is next.
- The cluster's clock tree: the spine's registers are balanced against the lanes' insertion delay and
  reach about 1.05 ns, so the 5% derates open about 100 ps of hold at every input port (3,612 hold buffers
  in C10), and setup was -406.9 ps after the tree. A trunk to the lane pins, lighter than the tree builder's,
  is the next step (runs/cluster_route_first.rst).
- `scan_en` is free in the flow's view and cannot reach the far lanes in one 943 ps cycle; sign-off holds it
  at 0 in the functional mode and times it against `scan_clk` in shift mode.
- The lane outline recomputed at RTL freeze (154.656 x 231.930 um, cluster 371.592 x 966.330 um) is derived
  in the specification but not yet adopted; every run so far used 149.472 x 224.910 um.
- The cluster's IR sources are the sign-off default (every top strap); the chip's bump map is not known here.
- The lane's merge loop keeps little setup margin; the lane is about 45,000 cells against the plan's 25,000.

## Building and testing

You need the tools of this machine kind: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off tool. Make `build/` a link to a folder outside the
checkout if you want results to survive a fresh checkout; every stage is rerun only when the content of its
inputs changes, and the thread count (`NUM_CORES`, 8 in every recorded run) is part of each stage's stamp.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, elaboration check, IR source check, scan bench port check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its checks, and `signoff run --early` on both levels |
| `make lane-final` | the lane from synthesis to its routed database, netlist, parasitics and GDS |
| `make lane-views` | the routed lane's hand-off LEF and Liberty at the slow, typical and fast corners |
| `make cluster-gds` | the cluster to GDS on views of the routed lane (`LANE_VIEW_STAGE=cts` starts it from the lane after its clock tree) |
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the own checks below |
| `make scan-shift-lane scan-shift-cluster` | shifts a pattern through every chain of the final netlists |
| `make reset-x-lane reset-x-cluster` | four-state reset simulation of the final netlists in Icarus |
| `make latency-cluster` | counts each latency of the specification on the final netlists |
| `make slvt-share outline flat-timing ir-sum` | SLVT share, utilization, outline and channels, flat timing with parasitics, and the two levels' IR drop added |
| `make flow-tests measure-bad reset-x-bad latency-bad scan-shift-broken lane-ir-sources-bad` | show that each own check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`.
From a clean clone of commit ec74a66, with the flow running beside it, `make ci` passed 12 of 12 steps in
1,178 s on 15 cores.
