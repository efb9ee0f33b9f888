Cluster run E14: views of lane run 31, lone clock pins, page_in port buffers
============================================================================

Run E14 was built from synthesis on the views of lane run 31, at 8
threads, in the same build folder as that lane. The cluster's stage stamps
equal those of commit e95294c. It is the first routed cluster with the
look-ahead merge unit in its lanes, and with the tree stage's handling of
lone clock pins and the ``page_in`` port buffers of trial E14a (run record
*Cluster trial E14a*).

Results by stage
----------------

Port buffering inserted 778 input and 568 output buffers. The tree stage
gave five lone clock pins leaves of their own, each hung on a leaf-feeding
net of its tree whose driver stood 68.4 to 125.5 um away. The farthest,
``u_distributor/pin_column[4]``'s, took a repeater, which stayed on its own
net: its pins there were +27.7 ps of ``clk_local_0``'s mean, against
-41.5 ps one level up. The stage ended at -3.8 ps setup and +8.0 ps
hold. The global-route repair took setup from
-29.8 ps to -1.4 ps (TNS -2.7 ps) and hold from -7.9 ps to +8.0 ps, with no
overflow and no delay cell ahead of lane inputs; the shift-mode session
took hold from -8.9 to +8.0 ps. The detailed route ended with no
violation.

The repair stage's one round read -93.4 ps setup (TNS -3.93 ns) and
-14.4 ps hold from the extracted route. It found no hold cell to swap and
no hold buffer to take out; design-rule repair put 11 buffers on 12 nets,
setup repair resized 218 cells, cloned 13 and split one load, hold repair
added 50 hold buffers, and one buffer went to a slow driver: +2.5 ps setup
and +8.0 ps hold before the route, 361 nets to route again. The route
took two sessions of about 35 minutes each: the first started from 3,899
violations and stopped with DRT-1231 on the scan enable pin of
``u_collector/g_entry[0].stored[77]``, whose net was freed for the second,
which ended with none. The flow's timing of the result, with the written
constraints, read -13.8 ps setup and +8.0 ps hold.

Sign-off
--------

``signoff run signoff/dict_cluster.toml`` gave SIGNOFF FAIL with 25 checks
passing. The only failure was the clocks' pending row: the clocks passed,
and sign-off fails a pending row under which nothing fails; the row was
removed after the run; ``signoff run --only clocks,slack,electrical`` on
the same build then gave clocks PASS (13 of 13), slack and electrical OPEN
under their new rows. Routing, DRC (3,606 s), LVS, parasitics, IR drop
(1.79% on VDD, 1.58% on VSS, estimates), bench, gate simulation and
mutants (27 of 30, 18 of 20 in control) pass. Open: slack and electrical.

==========================  ==========================  ==========================
Sign-off item               E13                         E14
==========================  ==========================  ==========================
setup at SS                 -12.0 ps, 14 endpoints      -13.8 ps, 9 endpoints
TNS at SS                   -0.11 ns                    -0.08 ns
``page_in`` setup at SS     met                         met
hold (all modes)            met                         met, +8.0 ps at FF
port register skew (SS)     50.2 ps, 1 of 765 over      33.6 ps, none over
clock slew (TT)             39.2 ps                     40.0 ps
slew over 0.32 ns (SS)      none                        4 pins, 0.323 ns
ports without a buffer      73                          1 (``scan_clk``)
==========================  ==========================  ==========================

The worst setup path runs from station 0's ``control_out[5]`` to the
collector's ``bank_owner[4]`` (-13.8 ps). Its launch register is clocked on
row 0's tree ``clk_local_1`` and arrives at 0.822 ns at the slow corner;
the bank register is on the spine's tree ``clk_local_2`` at 0.690 ns. Both
trees sit behind their own chains of delay buffers that balance them to
their targets, so the path loses 132 ps to skew between them; its logic
takes 0.79 ns. E13 missed on the same path (``control_out[2]`` to
``bank_owner[17]``, -12.0 ps).

The slew pins are the inputs of ``clone33573`` and ``clone33575``, cells
that the repair stage's setup repair cloned onto the net of the cell that
they copy (0.323 ns at SS, 0.332 ns at FF). ``scan_clk`` is left without a
port buffer because port buffering leaves out an input under case
analysis, and the functional constraints hold it at 0; ``test_mode`` had the
same cause in E8 and got a buffer by script.

Own checks
----------

On lane run 31 and E14 (``make -k own-checks``): scan shift (2 lane chains
and 18 cluster chains, the longest 9,985 flops), four-state reset of both
levels, latency (strings 4, results 3, page bus 4 in each half), SLVT share
(lane 14.6%, spine 11.5%, cluster with lanes 14.4%), outline and channels
(9.990 um), the IR sum (2.42%, 16.95 mV on the worst rails) and the SRAM
pin pads pass. Flat timing fails on setup and meets hold:

==========================  ==========================  ==========================
Flat timing                 E13 with lane run 29        E14 with lane run 31
==========================  ==========================  ==========================
setup at SS                 -17.0 ps (lane merge loop)  -26.8 ps (lane page bus)
TNS at SS                   -4.01 ns                    -1.01 ns
hold at FF                  +2.8 ps                     +1.1 ps
==========================  ==========================  ==========================

The ten worst setup endpoints that the script lists are ``page_out``
registers of lanes 3 and 7, the north lanes, which take ``page_in`` from the
cluster's pins (-26.8 to -17.1 ps). The worst, ``page_in[188]`` to lane 3's
``page_out[56]``, passes the cluster's new port buffer (18 ps) and then the
lane's page feed-through, which misses alone at -13.8 ps (run record *Lane
run 31*). There the repair stage's second round put five ``HB1xp67`` delay
cells, which on the final lane leave +60.6 ps of hold at FF (and +119.8 ps
at SS) with the lane's own constraints: read on the final lane, the first
drives the long wire (59.3 ps at FF), and each was timed on insertion with
wire-load parasitics on the net that it took over. The other bits were not
read.

Report lines
------------

::

  Clock branches: clock_repeater_1 kept on clknet_2_3_0_clk_local_0, its pins +27.7 ps of clk_local_0's mean (-41.5 one level up)
  Route repair after round 2
  worst slack max -1.4
  worst slack min 8.0
  ECO: 32257 cells held, 361 nets to route again
  ECO: detailed route stopped at pins without access ({u_collector/g_entry\[0\].stored\[77\]$_DFF_P_/SE}); wires of 1 nets removed (net30466), to be routed by the next session
  ECO: detailed route left violations on 0 nets, in session 2 of 5
  fail setup/func/SS: -0.013822 ns (at least 0), u_collector/g_station[0].u_station.control_out[5]$_SDFF_PP0_/QN to u_collector/bank_owner[4]$_SDFFE_PP0P_/D; 9 of 14182 endpoints miss, by 0.07583 ns in all
  port_skew/func/SS/clk pass 0.033628 ns (at most 0.04715), u_distributor/pin_data[443]$_DFF_P_/CLK at 0.717, mean 0.7507; 0 of 765 port registers over
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  fail pending/*: nothing fails under the pending row dict_cluster:clocks: remove the row
  SIGNOFF FAIL dict_cluster (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
  FAIL setup slow: WNS -26.8 ps, TNS -1014.2 ps
  PASS hold fast: WNS 1.1 ps, TNS 0.0 ps
  PASS ir_sum: lane plus top 2.421 % (16.95 mV) on the worst rails, limit 3.0 % per rail

Stage times at 8 threads, in minutes: views 2.5, synthesis 0.5, floorplan
and its check 1, placement 4, placement checks 3, tree 2.5, global route
and its repairs 8, detailed route 55, repair stage 75 (two route sessions),
final 6. Sign-off took 60 minutes, most of it in DRC, and the own checks 20.

Not done
--------

* The collector path: the station registers and the bank registers stay on
  trees with different targets.
* A buffer for ``scan_clk`` at its pin, as ``test_mode`` has.
* The cluster on the views of a lane built with the head's global-route and
  repair stages.
