Runs
====

Each row is one run of the lane flow. ``make lane-place`` runs synthesis,
floorplan, placement and their checks, and writes the placement report to
``build/dict_lane/reports/asap7/dict_lane/base/3_9_place_report.txt``.
``make lane-check-floorplan`` holds the placed lane to the floorplan and scan
targets, and ``make flow-tests`` shows that each flow check rejects its bad
input. Slack is in ps at SS (setup) and FF (hold) with 5% derates and 30 ps of
setup uncertainty, from placement with ideal clocks. Overflow and DRC counts are
blank where a run did not reach that stage.

Runs 1 to 7 used scratch constraints with the lane's clocks, 300 ps port
delays and asynchronous clock groups, written before the functional
constraints existed. Runs 8 and 9 used the committed functional constraints,
with ``scan_en`` held at 0 for their slack figures. Run 10 is the first on
the outline for ``NET_WIDTH`` 2, with ``scan_en`` timed against each clock
for its own tree, and its figures come straight from the placement report.
The RTL changed between runs 3, 4, 5, 8, 9, 10 and 11, runs 6 and 7 used one
copy of it, and run 12 went back to the RTL of run 10, which run 13 keeps. In runs 9 and 10 the failing endpoints are in the merge loop. Runs 30a to 30d ran at four threads and stopped after placement. Their slack figures are read from the placed database with ideal clocks and ``scan_en`` held at 0.

===  =======================  ========================  ======  ======  =====  ========  ===  =========  ===========  ====================
Run  Change                   Stage reached             WNS     TNS     Hold   Overflow  DRC  Cell area  Utilization  Record
===  =======================  ========================  ======  ======  =====  ========  ===  =========  ===========  ====================
1    first floorplan          floorplan check failed                                                                  lane_floorplan_rails
2    first RTL synthesis      synthesis failed                                                                        lane_synth_memories
3    memories as flops        placement check failed                                          8,808      71.0 %       lane_place_supplies
4    supplies of added cells  placed, checks pass       -53.9   -53.9   -14.7                 7,529      66.4 %
5    RTL update               placed, checks pass       -2.5                                  7,511      66.3 %
6    stock mapping            placed, checks pass       -114.4  -830.1  -12.9                 7,568      66.5 %       lane_synth_mapping
7    empty adder map, -noabc  placed, checks pass       -34.7   -335.2  -14.0                 7,562      66.5 %       lane_synth_mapping
8    committed constraints    placed, utilization over  -72.4   -2,610  -13.5                 7,573      66.5 %       lane_place_first
9    RTL update               placed, utilization over  -132.3  -493.5  -10.8                 7,709      67.0 %
10   outline 149.5 x 224.9    placed, checks pass       -56.9   -5,667  -15.2                 7,105      53.6 %       lane_outline
11   merge compare in reg     placed, checks pass       -903.2  -2.0e6  -13.5                 8,472      57.7 %       lane_merge_timing
12   run 10 RTL, 8 threads    placed, checks pass       -56.9   -5,667  -15.2                 7,105      53.6 %       lane_merge_timing
13   setup repair at place    placed, checks pass       -3.0    -3.0    -0.0                  7,136      53.7 %       lane_place_repair
14   scan, clock trees        global route failed       -45.1           8.0    100                                    lane_route_first
15   remap west of band       placed, stopped           -729.0  -1.3e6  -12.8                                         lane_route_first
16   band east of remap       global route failed       0.1             -78.2  11             8,093      56.5 %       lane_route_first
17   chains end at ports      global route failed       0.1             -78.2  11             8,093      56.5 %       lane_route_first
18   18% track reserve        stopped in hold repair    -15.9           -97.7  0                                      lane_route_first
19   setup repair only at GR  routed, GDS               -15.9           -78.2  0         5                            lane_route_first
20a  gaps, lifted banks       global route, stopped     -15.8           8.0    overflow                               lane_route_second
20   gaps, scan groups, ring  routed, GDS, sign-off     -55.2   -1.4e4  -79.0  0         0    7,658      55.3 %       lane_route_second
21a  macro-column grid        global route, stopped     -9.4                   overflow                               lane_route_third
21   remap in buffer gap      global route, stopped     -14.7   -1,044  8.0    10,678                    50.5 %       lane_route_third
22   thinned strap vias       global route, stopped     -47.0           8.0    5,840                                  lane_route_fourth
23   output queue region      global route, stopped     1.7             8.0    1,338                                  lane_route_fourth
24   east banks outer side    routed, GDS, sign-off     -77.9   -1.5e4  -4.9   0         6    7,843      52.3 %       lane_route_fifth
25a  page bus hold budget     global route, repaired    -4.5            -5.5   0                                      lane_route_sixth
25b  loads across macros      global route, stopped     -68.5           -23.3  0                                      lane_route_sixth
25c  gates balanced, repair   global route, repaired    0.5     0.0     -12.4  0                                      lane_route_sixth
25   release build of 25c     routed, GDS, sign-off     -75.9   -2,492  -2.2   0         0    7,817      52.2 %       lane_route_sixth
26   repair stage fixes       routed, GDS, sign-off     -25.9   -486    -0.0   0         0    7,821      52.3 %       lane_route_seventh
27   leftovers rerouted       routed, GDS, sign-off     -22.5   -426    -1.9   0         0    7,823      52.3 %       lane_route_eighth
28a  clock leaves             global route, repaired    -0.3    -0.3    -10.5  0                                      lane_clock_leaves
28   page budget 580, leaves  routed, GDS, sign-off     -47.8   -1,113  -13.5  0         0    7,820      52.3 %       lane_route_ninth
29   repair stage in rounds   routed, GDS, sign-off     -17.0   -491    -12.8  0         0    7,821      52.3 %       lane_route_tenth
30a  run 29 RTL, 4 threads    placed, checks pass       -4.4    -42.9   -11.9                 7,133      50.3 %       lane_merge_lookahead
30b  look-ahead compare       placed, checks pass       -5.3    -5.3    -13.0                 7,293      50.8 %       lane_merge_lookahead
30c  compare in four parts    placed, checks pass       -4.6    -4.6    -12.6                 7,236      50.6 %       lane_merge_lookahead
30   part compares as trees   placed, checks pass       3.4     0.0     -12.6                 7,318      50.8 %       lane_merge_lookahead
30d  eight part compares      placed, checks pass       -23.1   -42.1   -12.3                 7,233      50.6 %       lane_merge_lookahead
30e  SRAM clock leaves        global route, stopped     -103.8  -7.1e4  -32.8  0                                      lane_sram_clock_leaves
31a  look-ahead, pocket       global route, stopped                            203                                    lane_route_eleventh
31b  old SRAM clock leaf      route repair, stopped     -553.4  -2.2e5  -533   0                                      lane_route_eleventh
31c  slew buffers at loads    global route, repaired    -131.3  -1.2e4  -0.1   0                                      lane_route_eleventh
31d  port buffers at pins     route repair, stopped                                                                   lane_route_eleventh
31   merge, leaves, pocket    routed, GDS, sign-off     -13.8   -29     1.8    0         0    8,042      52.9 %       lane_route_eleventh
32a  bus-bit slew buffers     detailed route            -131.3  -1.2e4  -35.8  0         0                            lane_route_twelfth
33   ring and flag mends      routed, GDS, sign-off     -109.2  -118    1.6    0         0    8,029      52.8 %       lane_route_thirteenth
34   repair on estimates      stopped, repair round 2   -138.6  -288    2.4              7                            lane_route_fourteenth
35   repair on new guides     routed, GDS, sign-off     -45.0   -152    5.3    0         0    8,031      52.8 %       lane_route_fifteenth
36   run 35 from synthesis    routed, GDS, sign-off     -45.0   -152    5.3    0         0    8,031      52.8 %       lane_route_sixteenth
===  =======================  ========================  ======  ======  =====  ========  ===  =========  ===========  ====================

From run 14 the slack columns are the flow's own figures after repair on the
built clock tree, with ``scan_en`` free and placement-estimated parasitics,
except run 15, which stopped at placement, and runs 18 and 19, whose setup figure is after repair with
global-route parasitics. Run 19's DRC column is the detailed router's final count. Run 20's slack
figures are sign-off's on the routed lane (setup at SS, hold at FF) and its
area and utilization come from sign-off and the outline script. Run 24's
slack figures are sign-off's too, after the repair stage, and its DRC column
is the repair stage's router count (sign-off's deck found no marker). Run
25's figures are its repair after global routing, with global-route
parasitics. Run 17 repeats run 16 with the
chain order that ends each chain at its ports and gives the same tree and
repair; its first global route continued past the overflow, and the
incremental route after repair stopped on it. Run 21's setup figures are
from placement, its hold figure is the tree stage's repair, and its overflow
is global routing's after 25 extra iterations. Runs 22 and 23 give the tree
stage's figures. Run 22's overflow is the quick route of its tree database
(three extra iterations, no non-default rules), since its flow route was
stopped without a report, and run 23's is the flow route's at iteration 20
with the clock trees' non-default rules taken off (6,671 with them). Run 24's
slack figures are the repair stage's on the routed lane with extracted
parasitics, before its repair (after the global-route repair they were
-2.8 ps, -3.3 ps and +3.8 ps), and its DRC column is the detailed router's
count at iteration 30. Run 31's figures are sign-off's; those of
builds 31b and 31c are their global-route repairs' (31b at its start, before
it stopped), with global-route parasitics, and 31a's overflow is the stock
global route's. Build 32a's slack figures are its global-route repair's, with global-route
parasitics and the flow's written constraints, and its DRC column is the
detailed router's final count. Run 33's figures are sign-off's, and its DRC column is the
detailed router's final count. Run 34's are its first repair round's on
that round's own route and extraction, read with the sign-off constraints,
and its DRC column is that round's last route session's count. Run 35's
figures are sign-off's, and its DRC column is the detailed router's final
count. Run 36's are sign-off's too, equal to run 35's.

No stage up to placement draws random numbers: the pins and macros are
placed by script, and global placement, repair and legalization are
deterministic for a given thread count. A second placement of run 8 from the
same floorplan, at four threads, wrote byte-identical databases after global
placement and after legalization.

Stage times of run 8, at four threads:

==========================================  =========
Stage                                       Seconds
==========================================  =========
synthesis                                   64
floorplan, macros, taps, grid, scan swap    42
floorplan checks                            13
global placement, repair, legalization      359
placement checks and report                 54
==========================================  =========

``make ci`` from a clean build folder took 761 s on 15 cores, with the flow on
eight threads and its ten steps passing. Steps that need the placed lane wait
for it, and the others run beside it:

==========================================  =========
Step                                        Seconds
==========================================  =========
model tests, case check, width check        5
lane bench and mutants (sign-off command)   116
cluster bench and mutants                   391
lane flow through placement and checks      524
lane floorplan check                        3
lane early sign-off run                     42
flow tests                                  236
cluster views, synthesis, early run         88
==========================================  =========

Cluster runs
------------

Each row is one run of the cluster flow on a trial view of the placed lane.
``make cluster-place`` runs the lane views, synthesis, floorplan, placement
and their checks. Slack is at SS with ``scan_en`` held at 0, and the cell
area is that of the spine's own cells without taps. Run C4 took 26,450 cells
(5,914 flops) with the collector in four banks; with ``scan_en`` free, as the
flow times it, its worst slack is -229.0 ps on the ``scan_en`` route to the far
lanes. Its global-route trial had no overflow (M3 36%, M5 25%, M6 0.06%,
M7 1%) and +74.4 ps of setup slack with global-route parasitics. Run C5 is the
same on the views of lane run 13: 26,413 cells, no global-route overflow,
+55.4 ps after global route, and -231.1 ps with ``scan_en`` free. Every figure rests on the
trial lane view, whose clocks are ideal, so each is an estimate.

====  ======================  ==========================  ======  ========  =====  ========  ===  =========  =========================
Run   Change                  Stage reached               WNS     TNS       Hold   Overflow  DRC  Cell area  Record
====  ======================  ==========================  ======  ========  =====  ========  ===  =========  =========================
C1    spine 89.976 um         global route, own script    -546.5  -125,032         0              7,200      cluster_place_spine_90
C2    spine 60.024 um         global route, own script    -537.6  -133,944         0              7,191      cluster_place_spine_60
C3    lane outline, SDC       placed, checks pass         47.8    0                               3,657      cluster_place_outline
C4    collector in banks      global route trial          51.8    0         11.2   0              3,672      cluster_place_outline
C5    views of lane run 13    global route trial          53.6    0         10.4   0              3,673      cluster_place_outline
C6    scan, clock trees       repair stopped (RSZ-0060)   -1,364                                             cluster_route_first
C7    muxes at clock pins     placed, stopped             -256.0                                             cluster_route_first
C8    buffer limit 60%        global route                -1,260  -893,202  1.0    1,963                     cluster_route_first
C9    hold buffers allowed    stopped at synthesis                                                           cluster_route_first
C10   views of lane run 17    routed, final database      -406.9            -37.3  0         0               cluster_route_first
C11   views of lane run 19    routed, GDS, sign-off       -250.2  -26,320   -41.0  0         0               cluster_route_second
E4    trunk, new outline      after the tree              -63.2   -42,024   -45.6                            cluster_trunk_first
E5    trunk guides on M6, M7  global route                                         0                         cluster_trunk_first
E6    views of lane run 24    global route                -20.7             -36.4  0                         cluster_route_repair
E7    repair on the route     global route, repaired      -14.4   -75.0     -18.9  0                         cluster_route_repair
E8    views of lane run 24    routed, GDS, sign-off       -185.7  -11,750   -0.6   0         26              cluster_route_repair
E9a   E8's misses at causes   global route, repaired      -32.3   -1,395    8.0    0                         cluster_route_third
E9    release 1.0             routed, GDS, sign-off       -51.4   -3,066    -4.4   0         26              release_1_0
E10a  mesh 13.44 um, shift    global route, repaired      -35.0   -3,275    8.0    0                         cluster_route_fourth
E10   views of lane run 26    routed, GDS, sign-off       -39.6   -3,406    4.9    0         26   4,816      cluster_route_fourth
E11   views of lane run 27    routed, GDS, sign-off       -45.6   -4,374    -0.3   0         14   4,906      cluster_route_fifth
E12   views of lane run 28    routed, GDS, sign-off       -58.6   -173      8.0    0         0    5,134      cluster_route_sixth
E13   views of lane run 29    routed, GDS, sign-off       -12.0   -105      7.2    0         0    5,103      cluster_route_seventh
E14a  lone pins, page_in      global route, repaired      5.2     0         8.0    0                         cluster_leaf_ports
E14   views of lane run 31    routed, GDS, sign-off       -13.8   -76       8.0    0         0    5,145      cluster_route_eighth
E15   views of lane run 33    repair stage, stopped       -88.7   -177      8.0    0                         cluster_route_ninth
E16   views of lane run 35    detailed route, stopped     -18.7   -37       8.0    0                         cluster_route_tenth
E17   views of lane run 36    repair route, not ended     -14.9   -29       8.0    0         0               cluster_route_eleventh
====  ======================  ==========================  ======  ========  =====  ========  ===  =========  =========================

E4's figures are the tree stage's own. E6's come from a timing run on
its global route read back with the trunk's guides, and E7's from the repair
run after its global route, both with global-route parasitics and the
tree views of lane run 24, so they are estimates. E8's are sign-off's on the
final views of lane run 24, with 67 clock nets short of parasitics. E9a's
come from a timing run on its repaired global route, on the final
database of lane run 24 as its view and with 4 threads, so they are
estimates. E14a's come from its global-route repair on lane run 29, with
global-route parasitics, so they are estimates. E14's are sign-off's on the final views of lane run 31. E15's come from its global-route repair on the final views of lane run 33, with global-route parasitics, so they are estimates; its misses are the lane's own, through the view. E16's are the same kind of figures on the final views of lane run 35. E17's come from its repair stage's round on its extracted route, after repair and before the round's own route, on the final views of lane run 36 (estimates for the nets that the round changed), and its DRC column is the detailed router's final count. E9's are sign-off's on the final views of lane run 25, and E10's and E11's on those of lane runs 26 and 27; E11's DRC column counts the M4.W.3 markers in the windows that its sign-off drew.



Own checks
----------

The first runs of the project's own checks on netlists and layouts are
recorded in ``own_checks_first.rst``.
The latency check's zero-delay race and its fix are recorded there too.
Flat timing and the IR sum on run C11 with lane run 19 are in
``cluster_route_second.rst``.
Release 1.0, its sign-off verdicts and every own check on its netlists
and layouts are recorded in ``release_1_0.rst``.

Benches
-------

The cluster bench's result rate with three and with eight lanes streaming,
the collector's grant rule behind the eight-lane miss and its fix are
recorded in ``cluster_result_rate.rst``.

Sign-off analyses
-----------------

The lane's static IR drop on run 19, traced to the macros' connections to
the grid, with the grid change estimated for the next run, is recorded in
``lane_ir_first.rst``.
