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

Each check was also seen to reject a bad input, by the targets named in the
README (``measure-bad``, ``reset-x-bad``, ``latency-bad``,
``scan-shift-broken``, ``scan-shift-ports-broken``), during their writing.
