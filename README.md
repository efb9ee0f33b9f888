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

The design is not signed off. Both levels are routed with no router violation and have a final database,
netlist, SPEF and GDS built by `make`, and both have had a full `signoff run` (the lane's DRC is clean; the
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
| Lane utilization, outline 3:2 | 53% | 55.3%, ratio 1.505 (`make outline` passes); recomputed outline 154.656 x 231.930 um not adopted | lane run 20 |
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

- Lane timing: setup misses in the merge unit (-55.2 ps) and hold on `page_in` to `page_out` and on scan
  hops (-79.0 ps) need a repair on the routed lane. The scripted repair stage (`flow/common/eco.tcl`)
  repaired setup and most hold in its own view but its detailed route of 11,401 changed nets reported
  2.4 million violations and crashed; the cause is not found.
- Lane clocks: the tree builder clusters sinks across the macro columns, so gated stash branches see up to
  172.7 ps of clock slew and the `page_out` registers arrive 94 ps after the mean. The gaps between stacked
  macros shortened the detours but did not remove them.
- Lane IR drop: 5.66% against 1%, at the remap macro. The drop is in each macro's V4 vias and M4 pin bars
  under one narrow M5 strap; a grid with straps of their own over the macros is estimated at 0.78%
  (runs/lane_ir_first.rst) and is the next floorplan change.
- The cluster's clock tree: the spine's registers are balanced against the lanes' insertion delay and
  reach about 1.05 ns, which costs setup on the spine-to-lane paths (flat -287.3 ps), hold at the input
  ports and 8,795 hold buffers in C11. A trunk to the lane pins, lighter than the tree builder's, is the
  next step.
- The cluster was built on the hand-off views of lane run 19; it needs a run on those of run 20.
- The lane outline recomputed at RTL freeze (154.656 x 231.930 um, cluster 371.592 x 966.330 um) is derived
  in the specification but not yet adopted; every run so far used 149.472 x 224.910 um.
- The cluster's power grid: the M6 pads of its M5-to-M8 via stacks break the M6 width rule under the
  1.6 um M8 straps, and its drop is 5.03% against 2% at the spine's clock buffers. Its IR sources are the
  sign-off default (every top strap); the chip's bump map is not known here.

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
| `make lane-eco` | the repair stage on the routed lane; not on the way to the final database (see Open items) |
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
From a clean clone of commit 5f4da74, with nothing else running, `make ci` passed 12 of 12 steps in 779 s on
15 cores.
