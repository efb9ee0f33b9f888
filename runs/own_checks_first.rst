First runs of the own checks
============================

The project's own checks ran once on the data that existed: the cluster's
final database and netlist of run C10, and the lane's database and netlist
after its clock tree (run 19, the same tree as run 17), written with
``write_verilog`` without taps and fill. They are not the final figures,
because the routed lane was not finished.

==========================================  =========================================================
Check                                       Result
==========================================  =========================================================
``make slvt-share``                         pass: lane 13.6%, spine 9.9%, cluster with lanes 13.3%
``make outline``                            fail: lane utilization 56.5% against 53% within 3 points;
                                            ratio 1.5047, channels 10.53 um, mirroring and pin edges
                                            pass
``make scan-shift-cluster``                 pass: 18 of 18 chains (lane chains 9,978 and 82 flops,
                                            spine chains 5,892 and 22)
``make scan-shift-lane``                    pass: 2 of 2 chains
``make reset-x-lane``, ``reset-x-cluster``  pass: no control output unknown after reset
``make latency-cluster``                    counts pass (strings 3 to 4 cycles, results 2, page bus 4
                                            in each half); fail on result content, 8 failures
``make flat-timing``                        not run: no extracted lane SPEF
``make ir-sum``                             not run: no sign-off IR report at either level
==========================================  =========================================================

The latency run checks the three results of each lane at the pins as well
as counting the cycles. On this netlist the results of lanes 0, 1, 4 and 5,
the four nearest the ports, came out wrong or unknown::

    FAIL latency lane 1 (E1) dictionary entry kind 0 data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    FAIL latency lane 1 (E1) packed IDs kind 1 data 00016200000000000000000000000000
    FAIL latency lane 5 (W1) packed IDs kind 0 data 00016600000000000000000000000000
    RESULT FAIL latency cluster: 8 failures

The same testbench passed on the placed cluster netlist, with post-tree lane
netlists of an earlier run, and on the RTL. The simulation has no delays,
and the routed spine's clock passes a much deeper tree than a lane's port
registers do, so a race between the two trees is suspected; it has not
been confirmed, and the failure stands as a listed miss until a run with
delays or a look at the waveforms settles it.

Each check also rejected a bad input when it was written, through the
targets ``measure-bad``, ``reset-x-bad``, ``latency-bad``,
``scan-shift-broken`` and ``scan-shift-ports-broken``.

Latency result failure: a zero-delay race
-----------------------------------------

The failure was a race in the simulation, not a fault of the netlist. The
spine's flops sit 34 to 49 cells behind the ``clk`` port, and a lane's
registers 16 to 37, so with no delay in any cell a lane register updated in
an earlier time step of the same edge than the spine register that samples
it. A probe model that flags a flop whose D changes in the time step of its
own clock edge, before the edge arrives, flagged 558 spine flops, all of
them samplers of lane outputs (collector stations 1 to 3, the distributor's
credit stations, two pin registers), and no lane flop. The first pin that
differed from the RTL run was ``str_in_credit[0]`` at clock edge 279. Within
one bus some bits raced and others did not, which split a result's data from
its valid in station 1 (the unknown data above) and moved the last flag of
lanes 0 and 4.

The run-time model copies now delay every flop, latch and SRAM read output by
10 ps, the kit models' time step, and leave clock gates at zero delay. The
driver fails if a used flop model has no delay or a model cannot be patched.
With the C10 cluster netlist and the routed lane netlist of run 19:

==========================================  ===================================  =======================================
Target                                      Zero delay                           10 ps clock to output
==========================================  ===================================  =======================================
``make latency-cluster``                    fail, 8 failures                     pass: strings 3 (pair 0) and 4, results
                                                                                 2 (pair 0) and 3 (pairs 1 to 3), page
                                                                                 bus 4 in each half, as on the RTL
``make reset-x-lane``, ``reset-x-cluster``  pass                                 pass, same logs
``make latency-bad``                        rejected, 10 failures                rejected, 2 failures (page bus 4 against
                                                                                 a bound of 3 in each half)
``make reset-x-bad``, ``cell-x-bad``        rejected                             rejected
==========================================  ===================================  =======================================

The three netlist testbenches now share their pins, drivers and checking
tasks through ``tb/netlist/netlist_bench.svh``, and gave the same results
after that change. A zero-delay run says nothing about hold on the
lane-to-spine paths, which only timing with parasitics can show.
