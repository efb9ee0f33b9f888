Cluster result rate
===================

The cluster bench has a run ``eight_lanes``, in which every lane takes its own full stripe (cases
``workload_1`` to ``workload_8``, 4,096 rows of 256 distinct strings each) at once, and the runs
``three_lanes`` and ``eight_lanes`` check the sustained result rate of the specification: at least 1.4
results per cycle while three or more lanes are between their first and last dictionary entry at the result
pins. The bench was run on the RTL of commit c301e99 with
``signoff run signoff/dict_cluster.toml --only design,bench``, which took 40 s (bench check 38.8 s, of
which 7.5 s simulation for the ten runs together).

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        14 of 15 items passed, 39 s
           fail run/test=eight_lanes: BENCH FAIL run eight_lanes cycle 17597: 615 results per 1000 cycles
           while 3 or more lanes stream, required 1400
   figures: bench_stripe_cycles=10306 bench_results_per_1000_cycles=1444

Every result of the eight stripes matched the model, so the miss is one of rate alone.

With eight lanes the collector sent fewer results per cycle than with three. A scratch copy of the bench
that read the collector's state showed why. In 2,044 of the 3,323 cycles a lane was eligible for a grant
and none was made, and in the same cycles no bank was unreserved. The collector granted only when the
first eligible lane in round robin order could be served, and held every grant back otherwise, so that a
lane waiting for a bank was passed over at most seven times. With four banks held by four lanes, the
first lane in order was mostly one of the other four. Nothing was then granted until a bank's reserved
results had all arrived, and that lane took it for about one result before the pointer moved on. So each
bank changed lanes about once per result, and the four banks carried 0.62 results per cycle instead of up
to 2.

Fix
---

While the first lane in order has no bank, the collector now lets lanes that hold a bank pass it and be
granted into their own banks, and leaves the round robin pointer on the waiting lane. The lowest reserved
bank takes no grant meanwhile. A lane's results and releases fill its lowest reserved bank first, so that
bank drains within one credit loop and opens for the waiting lane. Passing stops after 8 cycles of one
wait, and every grant is then held until a bank opens, as before. The bound on how often a waiting lane
is passed over becomes 7 + 8 x 2 x 8 = 135 grants, derived in the specification (section Result rate)
and in a comment at the grant logic. The ports, the credit rules and the order of results within a lane
are unchanged.

The bench was run with
``signoff run signoff/dict_cluster.toml -j 4 --only lock,design,bench,mutants,coverage``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 708 s
   figures: bench_stripe_cycles=10306 bench_results_per_1000_cycles=1679

The lock check did not apply, because the checkout has no lock file.

=====================================  ===============  ===============  ================  ================
Figure                                 ``three_lanes``  ``three_lanes``  ``eight_lanes``   ``eight_lanes``
                                       before           after            before            after
=====================================  ===============  ===============  ================  ================
Results in the window                  754              665              2,044             1,760
Cycles in the window                   522              396              3,323             1,093
Results per 1000 cycles                1,444            1,679            615               1,610
Dictionary of one lane (cycles)        528              398 to 472       3,302 to 3,318    528 to 1,377
Stripe, first word to status (cycles)  not full         not full         17,112 to 17,148  14,584 to 15,280
=====================================  ===============  ===============  ================  ================

The workload's ``bench_stripe_cycles`` stays at 10,306, because a lane streaming alone always finds a
bank. The mutants check caught 28 of 30 mutants over all modules and 18 of 20 in control logic, against
28 and 17 before. None of the four survivors is in the collector.

In ``eight_lanes`` the three upper banks mostly keep their lanes, and the lowest bank passes from one
waiting lane to the next, so one lane's dictionary takes between 528 and 1,377 cycles. A
scratch probe in the collector counted at most 6 cycles in one wait and at most 63 grants passing one
eligible lane in that run, against the bound of 135. The 8-cycle limit was reached only in the
``credits`` run, in which output credits are withheld for 40 to 400 cycles at a time.

The stripe time of ``eight_lanes`` is mostly ingest, because the four string slots feed eight lanes, so
each lane gets a word every other cycle. It is not held to the 10,500 cycles of the specification, which
are counted with one column fed at one word per cycle and its results drained without contention.

The check failed on two bad inputs in scratch copies of the bench. With the required rate
raised to 1,500 per 1000 cycles, ``three_lanes`` printed
``BENCH FAIL run three_lanes cycle 4846: 1444 results per 1000 cycles while 3 or more lanes stream,
required 1500``. With the window set to four or more lanes, which that run never reaches, it printed
``BENCH FAIL run three_lanes cycle 4846: only 0 cycles with 4 or more lanes streaming, too few to
measure``.

The bench cannot see grants at the cluster ports, so the bound of 135 rests on the derivation and is
not checked in simulation. Not run: equivalence and gate-level simulation, which need a new synthesis, and
the timing of the longer grant path.
