# Maxixe-DICT

Maxixe-DICT is the ORC string dictionary encoder cluster of a columnar ingest chip, built in ASAP7 for a
1.06 GHz core clock. The top level, `dict_cluster`, holds a spine of its own logic (string distributor,
result collector, register ring root, reset and clock muxing) and eight copies of one hardened partition,
`dict_lane`. Each lane encodes one string column of a stripe: it hashes every string into a four-way table
with a heap confirm, sorts the distinct strings with a compare-exchange network and a merge unit, and emits
the sorted dictionary, the rows' sorted IDs and a status word. Each lane holds twelve SRAM macros, 96 in all.

![Routed lane](doc/images/lane_routed.png)

Routed lane run 35, drawn by `make lane-routed-picture` at the stage stamps of commit f007912: macros in blue, standard-cell rows in sand (khaki where logic is dense), and M4 and M5 signal wiring in orange and purple, shaded by density.

The design is described in the *Maxixe-DICT specification* ([doc/specification.rst](doc/specification.rst)), its ports
and registers in *Maxixe-DICT interface* ([doc/interface.rst](doc/interface.rst)), the review of the plan in
*Maxixe-DICT design review* ([doc/design_review.rst](doc/design_review.rst)), and the lane's port budgets in
*Maxixe-DICT budgets* ([doc/budgets.rst](doc/budgets.rst)). Every run that decided something has a record in
[runs/](runs/).

## Status

The design is not signed off. Since lane run 31 and cluster run E14 the RTL has three mends, each with a
bench test that failed before it: a core reset no longer clears the ring crossing's acknowledge
toggle before the ring side is in crossing reset, so a ring access that the core did not perform is never
answered as if it had been (bench runs `ring_access_resets`); ring idles travel and leave as 9'h000
(`ring_idles`); and after the first flag of a stripe no row reads the table or the heap (`flag_lookups`).
Both benches time a stripe whose rows have two and three heap candidates against the pipeline rules, one
stall for each candidate after a row's first (case `candidate_rows`; lane test `candidate_stalls`, cluster run
`one_lane`, commit 66724b9).
The repair stage on the routed database holds slew to 304 ps at both levels, the minimum length of
`ring_rst_n` is 6 `ring_clk` cycles, the four-state reset check judges `ring_out` by that window, and flat
timing counts the cluster's port budgets from the spine's registers. Both benches, coverage and mutants
pass at commit 66724b9 (RTL unchanged since 58c447d). The repair stage on the routed database estimates the wires of the nets that it
changes (commits 27ef123 to f638b7a), ends each round with a timing session on its own route (b8876e8),
makes every net that it changes again inside its incremental global route, so that the net gets new guides,
and stops when a pin lies off its net's guides (da975d4); it moves each slow-driver buffer along its wire
(da975d4), opens the incremental route in every round (f007912), and runs four rounds on the lane, the
last a functional round after the shift round (fabc63c).

Lane run 35 is the layout of that RTL and flow: lane run 33's routed database (built from synthesis at the
stage stamps of commit 58c447d, run record *Lane run 33*) through the repair stage of commit f007912 (run
record *Lane run 35*), signed off as SIGNOFF OPEN. Lane run 36 builds the same lane from synthesis at commit
23550de, whose repair stage keeps the rounds that ended when a stopped stage starts again and otherwise runs
as at f007912, and gives the same figure at every point compared, sign-off's included (run record *Lane run
36*). Its final netlist passes gate-level simulation of every present lane test, the heap candidate stall
test included (1,641 cycles, as on the RTL), and the lane's scan shift, four-state reset and SRAM pin pad
checks. The cluster on its views, run E17 (run record *Cluster run E17*), was routed in detail with no violation
and was in its repair stage's route when this was written. No cluster of the
mended RTL has a final database, a sign-off run or the two-level own checks yet (E16, on lane run 35's
views, was stopped in its detailed route, and E15, on lane run 33's, in its repair stage). The cluster and
two-level figures below are those of run E14 on the views of lane run 31 (stage stamps of commit e95294c),
the last finished cluster, which predates the mends of 2684a88, 67d4fda and b3d2a48 and so carries the three
defects that they mend: a ring read in flight when `rst_n` asserts, after an odd number of ring accesses to
that lane, is answered normally with stale data; ring idles with bits 7:0 nonzero leave `ring_out`
unchanged instead of as 9'h000; and after a stripe's first flag the lane still reads the table and the
heap, so heap candidates still stall its input. Release 1.0 (commit d63862c, tag `v1.0`, lane run 25 and cluster run E9)
is the last release (run record *Release 1.0*).

- Lane, runs 35 and 36, the mended RTL (46,544 cells synthesized), with equal figures: sign-off gives SIGNOFF OPEN with 26 checks
  passing, among them equivalence, gate-level simulation, clocks (clock slew 34.5 ps at TT, port register
  skew 35.1 ps), routing, DRC, LVS, IR drop (0.43%) and hold in every mode (+5.3 ps at FF). Open: setup
  -45.0 ps at SS on 6 endpoints (TNS -0.152 ns), the merge unit's `order[4]`, `order[1]`, `order[0]` and
  `order[3]` and the page feed-through `page_in[37]` to `page_out[37]` (-33.4 ps); the stage's last round
  timed these paths within 5.1 ps on estimated wires and its own route of the nets that it had made again
  moved them by about 40 ps. And one pin over 0.32 ns at every corner, the clock pin of stash entry 6's
  clock gate (0.526 ns at SS). The lane's scan shift, four-state reset and SRAM pin pad checks pass on it.
  Lane run 33 on the same database before the stage's mends missed setup by 109.2 ps, and lane run 34 was
  stopped in its second round (run record *Lane run 34*).
- Lane, run 31, on the RTL before the mends: the look-ahead merge unit, the tree stage's SRAM clock leaves, the cells of the pocket east
  of the remap macro moved west after global placement, and the repair stage in three rounds, of which the
  later two size and swap cells only. Sign-off gives SIGNOFF OPEN with 26 checks passing: clocks,
  routing, DRC, LVS, IR drop and hold in every mode pass, and the merge unit's compare loop, which missed
  from run 9 to run 29, is within 5 ps. Open: setup -13.8 ps at SS on 3 endpoints (the page feed-through
  `page_in[56]` to `page_out[56]`, a merge unit write into a merge buffer and the look-ahead compare's
  `order[0]`) and 42 pins over the slew limit at SS (up to 0.658 ns) on nine bus bits that cross the heap
  and the index buffers, which the slow-driver buffers skipped by a name lookup (run record *Lane run 31*,
  cause in *Lane build 32a*).
- Cluster, run E15 on the views of lane run 33: placed, tree built, routed globally with no overflow left
  and routed in detail with no violation. From the tree stage on, the only setup misses are the lane's own:
  the paths to `page_in[75]` of lanes 3 and 7 read -88.7 ps after the global-route repair and -78.0 ps on
  the extracted route, with the next endpoint at +0.02 ps after the global-route repair, because the lane's
  view carries its page feed-through's miss on that bit; hold +8.0 ps before the repair stage's route. The
  stock global route needed extra iterations against overflow in one column of gcells on the spine's centre
  line, and the detailed route took 140 minutes in five iterations (55 minutes in E14).
- Cluster, run E14 on the views of lane run 31: routing, DRC, LVS, parasitics, IR drop (1.79%), hold in
  every mode and, for the first time, the clocks pass (port register skew 33.6 ps against 47.2 ps, clock
  slew 40.0 ps). Sign-off gives SIGNOFF FAIL with 25 checks passing; the one failure is the clocks' pending
  row, which nothing failed under and which was removed after the run. Open: setup -13.8 ps at SS on 9
  endpoints (TNS -0.08 ns, the collector path from station 0 on row 0's tree to the bank registers on the
  spine's tree), slew 0.323 ns on 4 pins of cells that the repair stage cloned, and `scan_clk`, the one port
  left without a port buffer (run record *Cluster run E14*).
- Own checks on lane run 31 with E14, before the mends: scan shift (2 lane and 18 cluster chains), four-state reset of both
  levels, latency, SLVT share, outline and channels, the IR sum (2.42%), the SRAM pin pads and flat hold
  (+1.1 ps) pass; flat setup fails at -26.8 ps, on the `page_out` registers of lanes 3 and 7, the worst
  through the lane's page feed-through, where five delay cells of the lane's repair stage leave 60.6 ps
  more hold than the path needs.

RTL freeze: the RTL and models were frozen at commit 63f5b14. A later RTL change needs a reason from a report, a
review or a failing test, cited in its commit message. Coverage runs in CI from this point.

| Item | State |
|---|---|
| Specification, interface, review table, lane budgets | written (`doc/`); outlines at RTL freeze derived in the specification |
| Reference model and generated cases | done, 39 model tests pass |
| RTL of lane and spine, `NET_WIDTH` = 2 | complete, frozen at 63f5b14; the lane's merge unit changed since to a look-ahead compare (run record *Lane run 30*, routed in lane run 31), and three mends followed, each for a bench test that failed (commits 2684a88, 67d4fda and b3d2a48, laid out in lane runs 33 and 35) |
| Lane and cluster benches, coverage, mutants | pass at commit 66724b9, whose RTL is that of 58c447d (`signoff run --only lock,design,bench,mutants,coverage`: lane 28 of 30 and 18 of 20 mutants caught, cluster 27 and 18); gate-level simulation (every present lane test) and equivalence pass on lane run 36's final netlist, as on run 35's; cluster run E14 (RTL before the mends) |
| Constraints by mode (`func`, `shift`) at both levels | written; `signoff run --early` passes at both levels |
| Scan | flops swapped, chains stitched by location with each clock gate's flops together; shift simulation passes on every chain of lane run 36's final netlist (and run 35's) and of cluster run E14's |
| Lane clock trees | built; SRAM clock pins hung on the register tree ahead of its mean; ring tree delayed to the core tree's mean for shift mode; leaf buffers and clock pins brought together; SRAM clock buffers on leaves of their own (run 31); clock slew and port register skew met (runs 28, 29 and 31); met in runs 33, 35 and 36 too (runs 35 and 36: 34.5 ps and 35.1 ps), where the tree builder's latency balancing put two clock gates 160 um apart on one delay buffer, and one gate's clock pin reads 0.526 ns at SS, a sign-off electrical miss |
| Lane routing | runs 35 and 36: no global-route overflow, no router violation after the repair stage's four rounds, DRC clean, no M4.W.3 pad with or without the SRAM pins, GDS and views at three corners (run 31 the same) |
| Cluster clock trees and routing | run E14: trunk on M6 and M7 with its wide segments drawn as shapes, leaves and repeaters for far clock pins hung at their old leaf's depth, repair on the routed database with its open-net check, no router violation, DRC clean, GDS merged with the lane's; clock slew and port register skew met, setup open |
| Full `signoff run` | lane run 36 SIGNOFF OPEN (26 passed, as run 35; runs 31 and 33 OPEN, 26 passed) and cluster run E14 SIGNOFF FAIL (25 passed; the clocks' stale pending row, removed since; E13 FAIL, 25 passed); release 1.0: lane run 25 OPEN, cluster run E9 FAIL |
| Own checks on final netlists | lane runs 35 and 36: scan shift, four-state reset and SRAM pin pads pass; lane run 31 and E14: scan shift, four-state reset, latency, outline, SLVT share, SRAM pin pads, IR sum and flat hold pass, flat setup fails |

## Targets and measured results

Lane figures come from lane run 36 (the mended RTL, commit 23550de, the same figures as lane run 35 at the
stage stamps of commit f007912) with its sign-off run and the lane's own checks. Cluster and two-level figures come from cluster run E14 on the views of lane run
31, both built at the stage stamps of commit e95294c on the RTL before the mends, with their sign-off runs
and the own checks. A row that names another run gives that run's figure. Sign-off figures use extracted parasitics and the kit's typical-only SRAM views with a 10%
derate, so every timing and power figure that passes through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full stripe, 4,096 rows, 256 distinct | at most 10,500 cycles | lane 10,298, cluster 10,306 (far pair) | lane and cluster bench `workload` |
| Heap candidate stalls, case `candidate_rows` | one front end cycle for each candidate after a row's first: 1,625 front end cycles, plus 40 of lane depth (and 12 in the spine at the cluster) | lane 1,641 cycles (limit 1,665), cluster 1,649 (limit 1,677) | lane bench `candidate_stalls`, cluster bench `one_lane` at commit 66724b9 |
| Result rate, three or more lanes streaming | at least 1.4 results per cycle | three lanes 1.633, eight lanes 1.527 | cluster bench `three_lanes`, `eight_lanes` at commit 348d0c7 (every pair through a station; 1.679 and 1.610 before, run record *Cluster result rate*) |
| `NET_WIDTH` nearest 25,000 lane cells | 2, 4 or 8 | 2 (45,201 cells; 49,408 at 4, 55,905 at 8) | run record *Lane sort network width* |
| Lane cells | ceiling 50,000 (synthesized) | 46,544 synthesized | lane run 36, sign-off |
| Spine cells | ceiling 30,000 | 20,961 synthesized | cluster run E14, sign-off |
| Lane outline | 35,510 to 36,230 um2 | 35,869 um2 (154.656 x 231.930 um), utilization 52.8% (sign-off; 52.9% in run 31, `make outline`) | lane run 36 |
| Cluster channels | at most 12 um | 9.990 um, columns mirrored (`make outline` passes) | cluster run E14 |
| Lane setup at SS, hold at FF | 0 | -45.0 ps at SS on 6 endpoints (the merge unit's `order[4]`, and the page feed-through's `page_in[37]` at -33.4 ps), hold +5.3 ps at FF, shift mode met (sign-off); run 33 -109.2 ps, run 31 -13.8 ps | lane run 36 |
| Cluster setup and hold | 0 | -13.8 ps at SS on 9 endpoints, hold met (+8.0 ps at FF) (sign-off) | cluster run E14 |
| Clock slew at TT, port register skew on `clk` at SS | 60 ps, 47.2 ps | lane 34.5 ps and 35.1 ps, cluster 40.0 ps and 33.6 ps (sign-off) | lane run 36, cluster run E14 |
| Flat timing with parasitics | met | setup -26.8 ps at SS (`page_out` registers of lanes 3 and 7), hold +1.1 ps at FF (`make flat-timing` fails, estimate) | E14 with lane run 31 |
| Routing | no violation | lane and cluster 0 router violations, DRC decks clean at both levels | lane run 36, cluster run E14 |
| Static IR drop per rail | 3% (lane 1%, top 2%) | lane 0.43% (run 36; 0.63% in run 31), cluster 1.79% on the worst rail; sum 2.42% with lane run 31 (`make ir-sum` passes) (sign-off, estimates) | lane run 36, cluster run E14 |
| SLVT share | at most 35% | lane 14.6%, spine 11.5%, cluster with lanes 14.4% (`make slvt-share`) | lane run 31, cluster run E14 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 18, cluster 27 and 18 | sign-off of lane run 36 and cluster run E14 |
| Latency, strings in, results out, page bus | 6, 6 and 7 cycles, halves equal | strings 4, results 3, page bus 4 in each half | `make latency-cluster` on E14 with lane run 31 |
| Scan chains | every chain shifts | 2 of 2 lane chains (run 36, longest 9,985 flops) and 18 of 18 cluster chains (E14, longest 9,985) pass | `make scan-shift-lane` on lane run 36, `make scan-shift-cluster` on E14 |
| Reset, no control output unknown | none unknown | lane: none unknown (run 36); cluster: none unknown with `ring_rst_n` at 4 cycles and `ring_out` judged from the design's own delay (the check before its change) | `make reset-x-lane` on lane run 36, `make reset-x-cluster` on E14 |

The netlist simulations are zero-delay with a 10 ps clock-to-output in the run-time flop and SRAM models.
Without it the spine's deep clock tree raced the lanes' port registers (run record *First runs of the own
checks*).

## Open items

Each item names its best figure, what limits it, and the attempts made on it.

- Mutants that no test catches, in `signoff run --only mutants` at commit 66724b9 (both levels within the
  sign-off bars): lane, the table's clear data bit 27 (`dict_lane_table.sv` line 23), `u_head_b.count[1]`
  stuck at 1 in the merge head's ready, `!head_valid` stuck at 0 in the CRC unit's `in_ready`, and
  `rows_left != 0` stuck at 1 in the rewrite unit's lookup; cluster, one bit of the merge unit's equal chain
  stuck at 1 (`dict_lane_merge.sv` line 135), bit 46 of a CRC tail constant, the core clock multiplexer's
  select stuck at 0, the sort network's load hold with a term inverted, and lane 7's `rst_n_q` stuck at 1 in
  the decide unit's reset. Each still wants a test.
- Cluster run E17 on the views of lane run 36 was routed in detail with no violation (79 minutes) and was in
  its repair stage's route when this was written; before that route the stage read -14.9 ps of setup, +8.0 ps
  of hold and one pin over its 304 ps slew limit, the output port `scan_out[9]` at 387.4 ps (not traced).
  After its global-route repair it read -18.7 ps
  of setup (an estimate) at `page_in[37]` of lanes 3 and 7, the lane's own feed-through miss through its
  view, and +8.0 ps of hold, as E16 did on lane run 35's views. Its repair stage with the 304 ps slew limit,
  final database, GDS, hand-off views, sign-off, the cluster's netlist checks (four-state reset with
  `ring_rst_n` at 6 cycles, scan shift, latency, gate-level simulation), flat timing with the
  spine-register reference, the IR sum, outline and SLVT share are still to run or to be recorded on the
  mended RTL and flow; the build's stage stamps keep each stage that ended.
- Lane setup in run 35, -45.0 ps at SS on 6 endpoints (TNS -0.152 ns): the merge unit's `u_merge/order[4]`
  (-45.0 ps) and `order[1]` (-40.9 ps) from `u_merge/pass_index[0]`, the page feed-through `page_in[37]` to
  `page_out[37]` (-33.4 ps), `order[0]` from the merge buffer `g_buffer[1].u_buffer_b` (-25.2 ps, an
  estimate on the SRAM's typical-only view) and `order[3]` (-4.4 ps). Each of the repair stage's functional
  rounds met setup, or came within 5.1 ps, on estimated wires and missed by 40 to 91 ps on its own route,
  on the nets that it had made again: the first round left the page feed-through at -89.3 ps, the second
  mended it and left `order[0]` at -56.9 ps, and the fourth brought that to -25.2 ps and left `order[4]`
  at -45.0 ps. Where the first round's route of a feed-through's first half ran between cells 119 um apart,
  it held about 200 um of the estimate's capacitance. Not tried: keeping the wires of a cell whose swap
  leaves its pins in place (a threshold-voltage swap), and timing the nets that a round makes again on
  their global route before the detailed route. Lane run 33, before these mends of the stage, missed by
  109.2 ps on the page feed-through, through delay cells that its second round had timed with no wire
  (run records *Lane run 33* and *Lane run 34*).
- Lane slew in run 35, 1 pin over 0.32 ns at every corner: `u_front/u_stash/g_entry[6].u_gate.u_icg/CLK`
  (0.526 ns at SS, 0.520 ns at TT), which the tree builder's latency balancing hung with
  `u_back/u_sort_network/u_hold_gate.u_icg`, 160 um away, on one delay buffer (`delaybuf_4_clk`, 349 um of
  wire); the tree stage's leaf step moves only `clkbuf` leaves and flop clock pins, and the repair stage does
  not buffer clock nets, so the fix belongs in the tree stage and needs the lane rebuilt from its tree (not
  attempted). Sign-off's clock check passes (34.5 ps at TT on register clock pins), since the gate's own
  clock output is fast. Run 33's two data pins over the limit, on a slow-driver buffer's net, are gone.
- Lane setup, -13.8 ps at SS on 3 endpoints (run 31, on the RTL before the mends, TNS -0.03 ns): the page feed-through from `page_in[56]`
  to `page_out[56]`, 230 um from the north pin to the south register; then `u_merge/out_last` into the merge
  buffer `g_buffer[0].u_buffer_b` (-10.2 ps, an estimate on the SRAM's typical-only view), whose address
  driver stands at the north edge, about 130 um from that buffer's pins, and `land_single[1]` to `order[0]`
  (-4.7 ps). The merge unit's compare loop, which missed by 17 to 56 ps from run 9 to run 29 through setup
  repair at placement, the clock gate balance and the repair stage, is within 5 ps with the look-ahead merge
  unit (run record *Lane run 30*, reviewed in *Maxixe-DICT design review*, section Merge look-ahead
  compare). The feed-through carries five delay cells from the repair stage's second round, which on the
  final lane leave hold at +60.6 ps at FF with the lane's own constraints: each was timed with wire-load
  parasitics on the net that it took over, and the first drives the long wire (59 ps at FF). Placement's
  repair leaves some `page_in` pins driving more than 100 um of wire to their first buffer (`page_in[107]`:
  58 fF, 309 ps at the global route); a buffer at each such pin, tried in the global-route repair, stopped
  with EST-0104 (run record *Lane run 31*).
- Lane electrical, 42 pins over 0.32 ns at SS, 2 at TT and FF (run 31, before the mends), on nine nets: `u_back/push_data[34]`
  and `[37]` to `[39]`, which cross the heap to the output queue's eight entries, and five bits of
  `u_back/merge_out_entry`, which cross the index buffers (0.658 ns on bit 10). The lane routes up to M5 and
  the macros block M1 to M4, so these nets go round the columns' ends; the floorplan leaves them no gap of
  their own. The slow-driver buffers of the global-route repair and the repair stage are meant for such
  nets, but they looked each net up by the timer's name, whose brackets the database escapes, and skipped
  every bus bit. The head takes the net from the timer's object and keeps loads within 10 um on the driver;
  a first repair round with it on run 31's routed database left one pin over the limit (0.327 ns) where
  run 31's left 44, and build 32a's global-route repair buffered the two worst bits (run record *Lane build
  32a*). Lane runs 33 and 35 have it, and none of those nine bus bits is over the limit there.
- Lane hold is met in every mode and corner (run 35, +5.3 ps at FF; run 33, +1.6 ps): the repair stage
  reads the source constraints on its extraction, as sign-off does.
- Lane clocks are met: port register skew 35.1 ps at SS and clock slew 34.5 ps at TT (run 35; run 31 27.9 ps
  and 27.1 ps).
- The repair stage's detailed route sessions stop with DRT-1231 on the scan enable pins of three unchanged
  flops in every round of run 31, one pin a session, and free that pin's net for the next session; each
  session takes about five minutes on the lane. In run 35 such a stop costs about 14 minutes: the first
  round stopped twice and the second once, on the same pins as run 34. The cluster's E14 stopped once the same way, on
  `u_collector/g_entry[0].stored[77]`, and its sessions take about 35 minutes each.
- Repair rounds: run 31's second round stopped with RSZ-0074 on a net that had taken a removed hold buffer's
  loads, so later rounds sized and swapped cells only. The head routes such nets in an incremental route of
  their own before the repair, and every round repairs in full; on run 31's first-round database a second
  round then ran through without a stop (run record *Lane build 32a*), and run 35's four rounds ran
  through. Until commit da975d4 a changed net kept its old guides, since reconnecting one of its pins did
  not make the incremental route route it again; every changed net is now made again inside that route.
  The cluster's stage still runs one round: its second round in E13 stopped with RSZ-0074 in hold repair on
  a net whose guides reached one of its two pins, which may have been that stale-guide fault; not tried.
- Cluster setup, -13.8 ps at SS on 9 endpoints (E14, TNS -0.08 ns; E13 -12.0 ps on 14): the collector path
  from station 0's `control_out[5]` to `bank_owner[4]`. Station 0's registers are clocked on row 0's tree
  (0.822 ns at the pin) and the bank registers on the spine's tree (0.690 ns), each balanced to its own
  target, so the path loses 132 ps to skew. The repair stage (E10 to E14) and the hold cell trim, which
  found no cell on it to swap, have not closed it.
- Cluster clocks are met in E14: port register skew 33.6 ps at SS on 765 port registers (E13 50.2 ps on
  `u_distributor/pin_column[5]`, limit 47.2 ps), clock slew 40.0 ps. The tree stage hangs a lone clock pin's
  new leaf on the nearest leaf-feeding net at its old leaf's depth, and keeps or lifts its repeater by the
  arrival nearer the tree's mean (run record *Cluster trial E14a*).
- Cluster electrical: slew 0.323 ns at SS on 4 pins (0.332 ns at FF on 6), inputs of cells that the repair
  stage's setup repair cloned (E14). `scan_clk` is the one port without a port buffer, since port buffering
  leaves out an input under case analysis; the `page_in` ports have had port buffers since E14 (778 input
  buffers in all, 514 in E13), and their paths meet setup at the cluster.
- Flat setup -26.8 ps at SS (E14 with lane run 31, TNS -1.01 ns): the ten worst endpoints that the script
  lists are all `page_out` registers of lanes 3 and 7, the north lanes that take `page_in` from the
  cluster's pins (-26.8 to -17.1 ps; bits 56, 129, 126, 93, 115 and 83). The worst, `page_in[188]` to lane
  3's `page_out[56]`, is the lane's page feed-through with its five delay cells (above) behind the
  cluster's new port buffer (18 ps); the other bits were not read. Flat hold is met (+1.1 ps). With lane run
  29 and E13 flat setup was -17.0 ps in the lanes' merge loop.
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
| `make ci` | the test command: model tests, case check, elaboration check, collector grant bench, IR source check, scan bench port check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane flow through placement with its checks, `signoff run --early` on both levels, and the repair stage's round marks on a stand-in level |
| `make lane-final` | the lane from synthesis to its routed database, netlist, parasitics and GDS |
| `make lane-eco` | the repair stage on the routed lane, on the way to `make lane-final`; a stage stopped in a later round starts again at its first round without a mark (`make eco-resume-test`) |
| `make handoff` | hand-off views of both levels in `build/handoff/` (see doc/integration.rst) |
| `make lane-views` | the routed lane's hand-off LEF and Liberty at the slow, typical and fast corners |
| `make cluster-gds` | the cluster to GDS on views of the routed lane (`LANE_VIEW_STAGE=cts` starts it from the lane after its clock tree) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks below, in that order; fails if any of them fails |
| `make scan-shift-lane scan-shift-cluster` | shifts a pattern through every chain of the final netlists |
| `make reset-x-lane reset-x-cluster` | four-state reset simulation of the final netlists in Icarus |
| `make latency-cluster` | counts each latency of the specification on the final netlists |
| `make slvt-share outline flat-timing ir-sum sram-pin-pads` | SLVT share, utilization, outline and channels, flat timing with parasitics, the two levels' IR drop added, and the M4 width rule on the lane with its SRAM pins drawn and without them |
| `make collector-bench` | the collector alone with eight lane output queues: result order, grant rules and the bound on grants that pass a lane, then one run with the bound lowered to 7, which must fail |
| `make flow-tests measure-bad reset-x-bad reset-x-cluster-bad latency-bad scan-shift-broken lane-ir-sources-bad eco-resume-test-bad` | show that each own check rejects its bad input |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

`.ci/run` installs what the checks need and calls `make ci`.
From a clean clone of commit 23550de, with an empty `HOME`, `.ci/run` passed 14 of 14 steps in 1,146 s on
15 cores, beside the lane's repair stage on 8 threads. Later commits change this file, the run records and
`signoff/pending` only.
