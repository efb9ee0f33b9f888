Release 1.0
===========

Release 1.0 is commit d63862c, tagged ``v1.0``. It is not signed off.

How it was built
----------------

``make -k -j2 NUM_CORES=8 signoff`` ran in a clean clone of commit 974dade with an empty build folder.
Through the lane's views its stages were run by that make. Its own checks, which then had no
prerequisites, ran at once on the empty folder and failed, and the lane's sign-off failure would have
kept the cluster's sign-off from running. The make was stopped once the lane's views were built, the
clone was brought to commit d4f67d0, which orders the target's steps (build, sign off, then the own checks)
and carries the cluster's changes of trial E9a, and ``make -j2 NUM_CORES=8 signoff`` was started again.
The lane's stage stamps were equal at both commits, so no lane stage ran twice. The lane's sign-off at
d4f67d0 failed only on a pending row that was no longer needed. The rows were brought up to run 25 in
d63862c, the clone was brought to it, and ``make signoff-lane`` ran again before the cluster's build
finished, so the cluster's sign-off read the lane's report of d63862c. d63862c changes no stage input
against d4f67d0.

Stage times at 8 threads: the lane 2 hours 33 minutes (detailed route 86 minutes, repair stage 31), the
cluster 1 hour 25 minutes on the lane's views (detailed route 52 minutes), the lane's sign-off 11 minutes and
the cluster's 48, most of it in DRC. ``make handoff`` then built the hand-off views of
both levels (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the SDC of both modes)
in 8 minutes.

Verdicts
--------

======================  ==================================================================================
Level                   ``signoff run`` at d63862c
======================  ==================================================================================
``dict_lane``, run 25   SIGNOFF OPEN, 24 passed; open: slack, clocks, electrical, record
``dict_cluster``, E9    SIGNOFF FAIL, 21 passed; failed: structure; open: ir, drc, slack, clocks,
                        electrical, levels, record
======================  ==================================================================================

The cluster's structure check failed on 32 unread inputs, bits 127:120 of each string slot, which the
distributor drops by design; E8 never reached the check, because its netlist did not read. Commit
55a974a lists them with their reason, as the lane's configuration does for the lane. The
cluster's pending rows still gave run E8's figures, and were brought up to E9 after the release. With both
changes the cluster's verdict would be SIGNOFF OPEN on the same figures, which was not run.

Lane run 25 is recorded in *Lane run 25*. Cluster run E9 carries the fixes judged in trial E9a (*Cluster
trial E9a*) on the views of lane run 25:

==========================  ==========================  ==========================
Cluster sign-off item       E8                          E9
==========================  ==========================  ==========================
setup at SS                 -185.7 ps, 150 endpoints    -51.4 ps, 195 endpoints
TNS at SS                   -11.75 ns                   -3.07 ns
output setup at SS          -91.4 ps                    met
hold at FF                  -0.6 ps                     -4.4 ps
shift-mode hold             -80.5 ps                    -4.5 ps
port register skew (SS)     109.6 ps                    met
clock slew (TT)             157.5 ps, 2 pins            69.2 ps, 1 pin
slew over 0.32 ns (SS)      111 pins                    53 pins
ports without a buffer      529                         265
IR drop, worst rail         not measured                4.78% (VDD, estimate)
DRC markers                 26 (M4.W.3)                 26 (M4.W.3)
netlist checks              could not read the netlist  pass
==========================  ==========================  ==========================

E9's worst setup path is inside the distributor (``u_distributor/pin_column[5]`` to ``steer_valid[2]``),
which E9a's global route did not show. Its hold misses are single paths of 4.4 and 4.5 ps. The 265 ports
without a buffer are the 264 ``page_in`` ports (see *Cluster trial E9a*) and one more that the report does
not name among its first five. The IR drop is taken at lane pins (33.5 mV at ``u_lane_2``), as in C11.

Own checks
----------

==========================  ============================================================================
Check                       Result on release 1.0
==========================  ============================================================================
scan shift                  pass: both lane chains (9,978 and 82 flops) and all 18 cluster chains
four-state reset            pass on both netlists
latency                     pass: strings 3 to 4 cycles, results 3, page bus 4 in each half
SLVT share                  pass: lane 14.8%, spine 11.2%, cluster with lanes 14.5%
outline and channels        pass: lane utilization 52.2%, channels 9.990 um
IR sum                      fail: 0.571% plus 4.779% is 5.351% against 3% per rail (estimate)
flat timing                 fail: setup -74.3 ps at SS (TNS -26.6 ns), hold -10.4 ps at FF (TNS -60.0 ps)
==========================  ============================================================================

The flat setup miss is lane run 25's own worst path (``u_back/u_rewrite/push_valid`` to the output queue
in ``u_lane_5``). Across a block edge the worst is ``page_in`` into the north lanes, -60.1 ps, as in the
budgets' table (*Maxixe-DICT budgets*, section Budgets against flat timing).

Pictures
--------

At the release, ``doc/images/lane_routed.png`` showed lane run 25 and ``doc/images/cluster_routed.png``
cluster run E9, with M5 and M7 signal wiring over the spine. Both were drawn by the commands of ``make
lane-routed-picture`` and ``make cluster-routed-picture`` on the release build, with the output written to
the working checkout. Lane run 26 and cluster run E10 drew them again later.

Report lines
------------

From the sign-off runs and own checks of release 1.0::

  SIGNOFF FAIL dict_lane (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical, record; ...
  SIGNOFF OPEN dict_lane (not signed off): 24 passed; open: slack, clocks, electrical, record; ...
  FAIL  structure    5 of 6 items passed, 46 s
  SIGNOFF FAIL dict_cluster (not signed off): 21 passed; failed: structure; open: ir, drc, slack, clocks, electrical, levels, record; ...
  COUNT string pins to lane input register: 4 cycles, bound 6, PASS
  COUNT lane output register to result pins: 3 cycles, bound 6, PASS
  COUNT page bus west half: 4 cycles, bound 7, PASS
  COUNT page bus halves equal: PASS
  FAIL ir_sum: lane plus top 5.351 % (37.45 mV) on the worst rails, limit 3.0 % per rail
  FAIL setup slow: WNS -74.3 ps, TNS -26599.6 ps
  FAIL hold fast: WNS -10.4 ps, TNS -60.0 ps

The first lane line is the run at d4f67d0, the second the run at d63862c.

Not done
--------

No level is signed off, so ``signoff run --release`` was not run and runs/signoff.csv has no row. The
cluster's sign-off was not repeated with its allowed inputs and updated pending rows. The hand-off views
were built but no chip-level run has read them.
