# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Placed cluster](doc/images/cluster_placed.png) ![Placed lane](doc/images/lane_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the lane's port budgets are derived in
[doc/budgets.rst](doc/budgets.rst), and every run that decided something is recorded in [runs/](runs/).

## Status

The design is not signed off. Both levels have been taken through global placement; clock trees,
routing, GDS and the full sign-off run are still to come. Placed setup slack at SS is -3.0 ps for the lane and
+53.6 ps for the spine, with ideal clocks.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`) |
| Reference model and generated cases | done, 36 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete; not frozen |
| Lane and cluster benches | all 11 lane runs and 9 cluster runs pass |
| Mutants | pass at both levels (see below) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Lane flow through global placement, with its checks | passes; setup -3.0 ps after placement repair |
| Cluster flow through global placement on the lane's trial views | passes; setup met in the functional mode |
| Scan | flops swapped for scan flops; chains not stitched, no shift simulation yet |
| Clock trees, routing, GDS, lane views from a routed lane | not started |
| Coverage, gate-level simulation, equivalence, crossings, IR drop, DRC, LVS | not run |
| Full `signoff run` at either level | not run, so nothing is signed off |

## Targets and measured results

Figures come from commit 3bcb246 and the runs named; placement figures use ideal clocks and the kit's
typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | [runs/lane_net_width.rst](runs/lane_net_width.rst) |
| Lane cells | ceiling 50,000 | 45,201 synthesized, 45,079 placed | lane run 13 |
| Spine cells | ceiling 30,000 | 26,413 placed | cluster run C5 |
| Lane utilization, outline 3:2 | 53% | 53.7% in 149.472 x 224.910 um | lane run 13, [runs/lane_outline.rst](runs/lane_outline.rst) |
| Cluster outline, channels | channels at most 12 um | 361.224 x 939.870 um, 10.53 um channels, spine 60.024 um | cluster run C5 |
| Lane setup at SS, placed | within about 47 ps of 0 | -3.0 ps, TNS -3.0 ps (merge loop) | lane run 13, [runs/lane_place_repair.rst](runs/lane_place_repair.rst) |
| Cluster setup at SS, placed, functional mode | within about 47 ps of 0 | +53.6 ps (-231.1 ps in the flow's own view with `scan_en` free); no global-route overflow | cluster run C5 |
| Hold at FF | 0 after the clock tree | lane -0.0 ps at placement, ideal clocks | lane run 13 |
| SLVT share | at most 35% | lane 16.0%, spine 11.3% | lane run 13, cluster run C5 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 28 and 17 | `make ci`, [runs/lane_mutants_first.rst](runs/lane_mutants_first.rst) |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles | page bus 4 in each half (cluster bench `page`); the others not yet counted on final netlists | cluster bench |
| Static IR drop per rail | 3% (lane 1%, top 2%) | not run | |

## Open items

- The lane's merge loop has almost no setup margin after placement (-3.0 ps): the 116-bit head compare
  and the take decision that drives every head register's select. A registered compare was tried and made
  the pass arithmetic worse ([runs/lane_merge_timing.rst](runs/lane_merge_timing.rst)).
- The spine's logic gathers at mid-height and at the south end of the spine (picture above), not beside the
  ports alone; with `scan_en` left free the flow sees -231.1 ps on its route to the far lanes.
- The lane's IR feed points in `signoff/dict_lane.toml` assume top M8 straps 27 um apart, while the top's
  grid has them 20 um apart; they must agree before the first IR run.
- Hold is repaired only with ideal clocks so far; the SRAM clock pins are not yet clocked early.
- Everything after placement (see Status) is still to be done.

## Building and testing

You need the tools of this machine kind: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off tool. Make `build/` a link to a folder outside the
checkout if you want results to survive a fresh checkout; every stage is rerun only when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, elaboration check, `signoff run --only lock,design,bench,mutants` on both levels, the lane flow through global placement with its checks, and `signoff run --early` on both levels |
| `make lane-place` | lane synthesis, floorplan, scan swap, power grid and placement, with their checks |
| `make cluster-place` | the cluster through placement on the lane's trial abstract |
| `make flow-tests` | shows that each flow check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`. From a clean clone of commit 3bcb246,
`make ci` passed 10 of 10 steps in 14 minutes on 15 cores.
