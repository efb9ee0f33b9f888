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

=====================================  ===============  ===============
Figure                                 ``three_lanes``  ``eight_lanes``
=====================================  ===============  ===============
Lanes streaming their dictionary       3                8
Results in the window                  754              2,044
Cycles in the window                   522              3,323
Results per 1000 cycles                1,444            615
Dictionary of one lane (cycles)        528              3,302 to 3,318
Stripe, first word to status (cycles)  not full         17,112 to 17,148
=====================================  ===============  ===============

With eight lanes the collector sends fewer results per cycle than with three. A scratch copy of the bench
that read the collector's state showed why. In 2,044 of the 3,323 cycles a lane was eligible for a grant
and none was made, and in the same cycles no bank was unreserved. The collector grants only when the first
eligible lane in round robin order can be served, and holds every grant back otherwise, so that a lane
waiting for a bank is passed over at most seven times. With four banks held by four lanes, the first lane
in order is mostly one of the other four. Nothing is then granted until a bank's reserved results have all
arrived, and that lane takes it for about one result before the pointer moves on. So each bank changes
lanes about once per result, and the four banks carry 0.62 results per cycle instead of up to 2.

The RTL was not changed. The grant rule of the collector is the candidate cause. A rule that lets a lane
which holds a bank take grants while the first lane waits would have to keep the bound of seven grants
passed over, and is not tested.

The stripe time of ``eight_lanes`` is mostly ingest, because the four string slots feed eight lanes, so
each lane gets a word every other cycle. It is not held to the 10,500 cycles of the specification, which
are counted with one column fed at one word per cycle and its results drained without contention.

The check was seen to fail on two bad inputs in scratch copies of the bench. With the required rate
raised to 1,500 per 1000 cycles, ``three_lanes`` printed
``BENCH FAIL run three_lanes cycle 4846: 1444 results per 1000 cycles while 3 or more lanes stream,
required 1500``. With the window set to four or more lanes, which that run never reaches, it printed
``BENCH FAIL run three_lanes cycle 4846: only 0 cycles with 4 or more lanes streaming, too few to
measure``.

Not run: gate-level simulation, coverage and mutants with the new run, and the eight-lane run on
netlists.
