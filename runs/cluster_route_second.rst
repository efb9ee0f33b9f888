Cluster run C11: routed on the routed lane's views, first full sign-off run
===========================================================================

Run C11 is the cluster flow of commit f57f2b6 with ``LANE_VIEW_STAGE=final``:
its lane views were written from the routed lane of run 19 with that run's
extracted parasitics, one corner in each run and from constraints
without driving cells. It was built with ``make cluster-gds
LANE_VIEW_STAGE=final NUM_CORES=8``.

Flow
----

The views carry the routed lane's fast clock-to-output, which C10's views
from the lane's clock tree stage did not. After the tree, repair inserted
8,795 hold buffers (3,612 in C10) and left setup at -441.0 ps and hold at
-55.9 ps in the flow's own view, with ``scan_en`` free. Global routing had
no overflow (9.6% of the tracks). Detailed routing ended with no violation
after 55 minutes on eight threads, at a peak of 35.2 GB; a first attempt
beside the lane's clock tree stage and other jobs was stopped by the
machine's out-of-memory killer. The final report and the GDS merge with
the lane's routed layout followed.

Sign-off run
------------

The first two full runs of ``signoff run signoff/dict_cluster.toml`` were
stopped by the out-of-memory killer while the lane was being routed beside
them. The third, with ``-j 6``, ran beside the lane's repair stage; its
routing rules item could not run because its router was killed for memory
in one tile, and the check was run again on its own afterwards.

It took 95 minutes, most of them in the DRC deck, and gave::

    SIGNOFF FAIL dict_cluster (not signed off): 22 passed; failed: routing, ir, drc, clocks,
    electrical, record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=-0.25017 hold_slack_ns=-0.33304 cell_area_um2=5557.8 power_mw=13.151

Passing: lock, size, design, structure, placement, crossings, equivalence,
bench, coverage, RTL match, grid, macros, gatesim (18 of 18 on the final
netlist), parasitics, corners, power, LVS, exceptions, constrained, SDC,
mutants and goals. The misses:

==========  ==============================================================================
Check       Figure and cause
==========  ==============================================================================
slack       setup -250.2 ps at SS (544 endpoints, ``rst_n`` into the core reset
            synchronizer the worst); hold -41.0 ps at SS on ``str_in`` inputs (132
            endpoints); output hold in shift mode -333.0 ps on ``ring_out``. The spine's
            registers are clocked at about 1.07 ns, balanced to the lanes' insertion,
            against port budgets counted from that mean.
clocks      port register skew 121.6 ps against 47.2 ps (``u_distributor/pin_data``
            registers, 265 of 798 over); clock slew 172.5 ps at TT on 24 pins
electrical  slew over 0.32 ns on 287 pins at SS (scan inputs and ``scan_en`` pins of
            distributor and collector registers, worst 0.895 ns); one driver at 101.8 fF
            against 92.2 fF
ir          VDD 5.03% (35.2 mV) and VSS 4.57% against 2%, at the spine's clock buffers
            near (190.6, 305.4 um), fed over the sign-off default of every top strap
drc         918 M6.W.2 markers (M6 wider than 0.64 um) on the 696 windows that the deck
            samples: the M6 landing pads of the M5-to-M8 via stacks under the 1.6 um M8
            straps are as wide as the straps
routing     the rules item's router was killed for memory in one tile during the full run,
            beside the lane's repair stage; ``--only routing`` run alone afterwards passed
            all 6 items (router's checker, opens, shorts, wires inside the die)
levels      the lane's report then still said FAIL (run 19)
record      no row in ``runs/signoff.csv``, which only a passing run writes
==========  ==============================================================================

Flat timing
-----------

``make flat-timing`` on C11 with the routed lane of run 19 (eight copies of
its netlist and SPEF) gave setup -287.3 ps at SS and hold -123.5 ps at FF.
The worst setup paths run from the distributor's last station to a lane's
input register (``u_lane_7/u_front/u_input_queue/input_data``), where the
spine's late clock eats the lane's input budget; the worst hold paths are
inside the lanes (the gated stash entries of run 19, 118 to 124 ps), and
across the boundary on the ``page_out`` registers (-112.1 ps).

IR sum
------

``make ir-sum`` on the sign-off reports of lane run 20 and C11::

    dict_lane: worst rail 5.662 % (39.63 mV), share 1.0 %, sign-off ir check open
    dict_cluster: worst rail 5.028 % (35.19 mV), share 2.0 %, sign-off ir check fail
    FAIL ir_sum: lane plus top 10.690 % (74.83 mV) on the worst rails, limit 3.0 % per rail

The script had only run on its bad cases before. On these reports it took
the lane's open check for one that did not run and compared the run's plain
figure with the check's value record; both were corrected before this run,
and its bad cases are still rejected.
