Cluster run E13: views of lane run 29, repair stage in rounds
=============================================================

Run E13 was built from synthesis on the views of lane run 29, at 8
threads, in the same build folder as that lane. The cluster's stage stamps
equal those of commit 323ad9d. It is the first cluster run with the repair
stage's rounds and the hold cell trim that keeps the worst hold slack
through a swapped cell (commit 942969e), and the lane views no longer carry
the five delay cells on ``page_in[106]`` (run record *Lane run 29*).

Results by stage
----------------

The global-route repair ended at +2.0 ps setup and +8.0 ps hold, with no
overflow (E12: -17.5 ps and +8.0 ps), and the shift-mode session took hold
from -38.4 to +8.0 ps. The detailed route ended with no violation.

The repair stage's first round read -52.6 ps setup (TNS -0.92 ns) and
-7.6 ps hold from the extracted route. It found no hold cell to swap and no
hold buffer to take out, inserted 11 buffers on 15 nets for design rules,
resized 31 cells, added 63 hold buffers and one buffer at a slow driver,
and routed 216 nets again in one session, which peaked at 397 violations
and ended with none. Extracted again: -12.0 ps setup (TNS -0.11 ns) and
+7.2 ps hold.

The second round stopped in its hold repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_distributor/pin_column\[8\]$_DFF_P_/QN' and net 'net18253' at grid
    (178695, 168435): found route to 1 pins, expected 2

The round's incremental global route had restored that net from the guides
of the first round's route, and they reached only one of its two pins. The
cluster's stage now runs one functional round, and E13 was finished from
the first round's database, which is what that setting builds. Why the
guides were short was not traced.

Sign-off
--------

Sign-off gave SIGNOFF FAIL with 25 checks passing. The clock checks fail
on one port register, which no pending row covered; a row was added after
the run. Routing, DRC (no judged marker), LVS, parasitics and IR drop pass,
with 1.78% on the worst rail (an estimate), and ``make ir-sum`` gives 2.24%
with the lane's 0.46%. Electrical fails only on the 73 ports that meet logic
with no buffer between, the ``page_in`` ports among them.

==========================  ==========================  ==========================
Sign-off item               E12                         E13
==========================  ==========================  ==========================
setup at SS                 -58.6 ps, 8 endpoints       -12.0 ps, 14 endpoints
TNS at SS                   -0.17 ns                    -0.11 ns
``page_in`` setup at SS     -23.3 ps                    met
hold (all modes)            met                         met
port register skew (SS)     42.8 ps                     50.2 ps, 1 of 765 over
slew over 0.32 ns (SS)      1 pin, 0.338 ns             none
ports without a buffer      73                          73
==========================  ==========================  ==========================

The worst setup path still runs from station 0's ``control_out[2]`` on row
0's tree to the collector's bank registers on the spine's tree, now ending
at ``bank_owner[17]`` (-12.0 ps). The port register over the skew limit is
``u_distributor/pin_column[5]``, whose clock arrives at 773.4 ps against the
port registers' mean of 723.2 ps (limit 47.2 ps). It is a neighbour of the
register whose net stopped the second round. Read after the run on the
sign-off view, its clock comes from ``clk_local_0``'s tree through
``clkbuf_2_3__f_clk_local_0``, then the tree stage's ``clock_repeater_1``
(66.6 ps) and ``clock_sink_leaf_5`` (44.9 ps), a repeater and a leaf that
the stage adds for a far clock pin. Its neighbours ``pin_column[4]``, ``[6]``
and ``[8]`` hang on ``clk_local_1``'s leaves at 784.7 to 789.8 ps. The two
added stages take 111.5 ps where one leaf takes about 46 ps, and nothing
balances them.

Own checks
----------

On lane run 29 and E13, scan shift (2 lane chains and 18 cluster chains),
four-state reset of both levels, latency (strings 4, results 3, page bus 4
in each half), SLVT share (lane 14.9%, spine 10.7%, cluster with lanes
14.6%), outline and channels (9.990 um), the IR sum and the SRAM pin pads
pass. Flat timing fails on setup and meets hold:

==========================  ==========================  ==========================
Flat timing                 E12 with lane run 28        E13 with lane run 29
==========================  ==========================  ==========================
setup at SS                 -59.3 ps (collector)        -17.0 ps (lane merge loop)
TNS at SS                   -8.62 ns                    -4.01 ns
worst ``page_in`` path      -47.1 ps, bit 106 only      +41.5 ps
hold at FF                  -3.5 ps (lane scan input)   +2.8 ps
==========================  ==========================  ==========================

The setup misses are the lanes' merge loop in every copy (-17.0 ps) and the
collector path above (-13.2 ps).

Report lines
------------

::

  ECO: 31451 cells held, 216 nets to route again
  ECO: detailed route left violations on 0 nets, in session 1 of 5
  worst slack max -12.00
  worst slack min 7.17
  fail setup/func/SS: -0.012005 ns (at least 0), u_collector/g_station[0].u_station.control_out[2]$_SDFF_PP0_/QN
    to u_collector/bank_owner[17]$_SDFFE_PP0P_/D; 14 of 14182 endpoints miss, by 0.1053 ns in all
  fail port_skew/func/SS/clk: 0.050246 ns (at most 0.04715), u_distributor/pin_column[5]$_DFF_P_/CLK at 0.7734,
    mean 0.7232; 1 of 765 port registers over
  PASS  drc          3 of 3 items passed, 2604 s
  SIGNOFF FAIL dict_cluster (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels, record

Stage times at 8 threads, in minutes: views 3, synthesis 1, floorplan and
its check 1.5, placement 6.5, scan 0.5, placement checks 4, tree 2.5,
global route and its repairs 10, detailed route 50, repair stage 42 (the
first round; the stopped second round took about 15 more), final 7.
Sign-off took 44 minutes, most of it in DRC.

While the sign-off was starting, a commit that changed the repair stage's
script made ``make signoff-cluster`` rebuild the lane's repair stage first,
since that target depends on the lane's views. That rebuild was stopped
within five minutes, before it wrote any database that later stages read,
though its logs replaced those of lane run 29's first round (whose figures
in that run's record were read before). The lane's stamp was put back, and the sign-off was run with ``signoff run``
directly. At commit 323ad9d every lane and cluster stamp equals the build's.
