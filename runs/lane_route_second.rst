Lane run 20: gaps between stacked macros, gated scan groups, ring tree delay, ECO
=================================================================================

Run 19, the first routed lane, failed sign-off on routing (five M4 spacing
faults where stacked SRAMs abut), hold (-130.5 ps at SS in the functional
mode, -253.8 ps in shift mode), clock slew (240.7 ps against 60 ps at TT),
port register skew (81.4 ps against 47.2 ps on the ``page_out`` registers)
and slew on data pins. Run 20 takes on all of them.

Causes found in run 19
----------------------

Clock slew and port skew come from one cause. The table banks stand in two
columns from the south edge to y = 84.5 um, and the lane routes M1 to M5, so
no horizontal route can cross a column below its top: M4 is blocked over a
macro and M5 runs vertically. The tree builder clusters sinks by distance
and does not see the wall. A stash entry's clock gate was placed east of
the east bank column and its flops in the hash channel west of it, so the
leaf net ``clknet_2_1__leaf_u_front/u_stash/g_entry[16].entry_clk`` (14 flops
within 19 x 12 um) was routed 57 um north on M3, across on M4 at y = 89.5 um
and 69 um back south. Its driver's slew was 7.6 ps and its sinks' up to
240.7 ps. The ``page_out`` registers sit at the south edge east of that
column, and their tree branch came from a buffer inside the channel, so it
made the same detour and arrived 81 ps after the mean.

The hold misses of the functional mode were scan hops from a flop on one
branch to a flop behind another clock gate, whose clock came late through
such a detour. Those of shift mode were between the two trees: in shift mode
``scan_clk`` drives both, and the ring tree's registers were clocked at
65 ps against the core tree's 360 ps, so every path from a ring register to
a core register, and every ring output against the shift budgets, missed
hold by about 250 ps.

Changes
-------

- Stacked macros stand 2.16 um (eight rows) apart: the table banks, the
  index buffers and the ping-pong buffers. M2 and M4 then cross each column
  at mid height, and the abutting pin faults go. The heap and the index
  buffers move up by the same amount, so the bus gap between the banks and
  them keeps its 13.5 um.
- The scan stitch keeps the flops behind one clock gate together and places
  the group at its centre in the chain order, so a chain changes gated
  branch once for each gate. Each ``scan_out`` is driven by a buffer at its
  port.
- A chain of buffers at the ``ring_clk`` port delays the ring tree to the
  core tree's mean arrival (13 BUFx2, 313.6 ps against 322.0 ps at SS).
- A new stage after detailed routing, ``lane-eco``, repairs design rules,
  setup and hold with the routed parasitics, legalizes only the new and
  resized cells, and routes again only the nets whose pins changed or moved
  (``flow/common/eco.tcl``).

A first attempt (run 20a) also lifted the banks 2.16 um off the south edge.
That narrowed the bus gap between the banks and the heap from 13.5 um to
9.2 um, and global routing overflowed, with 1,587 of its 1,623 overflowing
cells horizontal ones over the heap and the east banks, where the tracks are
blocked. Run 20 keeps the banks flush south.

Results
-------

Run 20 was built with ``make lane-views NUM_CORES=8``. After the tree the
flow's own view gave setup -8.3 ps and hold -52.1 ps, the latter on one
``scan_en`` pin alone (hold TNS -52.1 ps), against -78.2 ps over 1,694
endpoints in run 19. The ring tree took 13 buffers (312.8 ps against the
core tree's 316.9 ps at SS), and the 13 SRAM clock pins arrived 35.5 to
72.8 ps before the registers' mean. Global
routing needed 41 extra iterations (14 in run 19) and ended with no
overflow at 35.3% use. Detailed routing ended with no violation after its
ninth pass and 67 minutes (95 minutes and 5 faults in run 19)::

    Number of violations = 22121, 3770, 2870, 174, 16, 9, 8, 8, 0

With the routed parasitics extracted, the flow saw setup at -55.2 ps and
hold at -79.0 ps (TNS -13.8 ns).

The ECO stage did not work. Its first round repaired setup to +5.2 ps in
its own estimate, inserted 5,799 hold buffers and left hold at -62.7 ps
(``page_out`` registers), held 48,902 cells in place and destroyed the
wiring of 11,401 nets. Its detailed route then reported 2,366,265
violations after its first pass and crashed with a segmentation fault. A
first attempt, with ``scan_en`` still in the repair, had spent 6,750
iterations and 3.2% of area on ``scan_en`` pins, which no sign-off mode
times (it is held by case analysis in both), and now leaves it out. The
cause of the routing failure was not found. One candidate is that the stage
extracts parasitics from the routed database before it routes again, and
extraction drops the detailed router's patch shapes; that was not tested. The stage stays in the
Makefile but off the way to the final database, and run 20's final
database is the routed one without repair.

Sign-off run
------------

``signoff run signoff/dict_lane.toml -j 6`` on run 20, from the main
checkout at commit e8e3124 with the routing row already taken out of
``signoff/pending``, took 16 minutes and gave::

    SIGNOFF OPEN dict_lane (not signed off): 24 passed; open: ir, slack, clocks, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=-0.055232 hold_slack_ns=-0.079015 cell_area_um2=7657.8 power_mw=102.64

No check fails outright: every miss stands under its pending row. An
earlier run of the same files from a second checkout, with the routing row
still in place, gave SIGNOFF FAIL only because that row had nothing left to
hold (routing passed all its items, with DRC clean).

=====================  ===================================  ===================================
Check                  Run 19                               Run 20
=====================  ===================================  ===================================
routing, drc           5 M4 spacing faults                  clean
setup, SS              -60.5 ps, 1,095 endpoints            -55.2 ps, 791 endpoints
hold, functional       -130.5 ps (SS), -114.3 ps (FF)       -72.3 ps (SS), -79.0 ps (FF)
hold, shift            -253.8 ps (SS), 462 endpoints        -69.9 ps (SS), 161 endpoints
output hold, shift     -161.0 ps, 10 ports                  pass
clock slew, TT         240.7 ps, 197 pins                   172.7 ps, 136 pins
port register skew     81.4 ps                              93.6 ps
data slew, SS          67 pins, worst 0.459 ns              92 pins, worst 0.554 ns
electrical ports       scan_out meets logic                 pass
gatesim, crossings,    fail (bench and configuration)       pass
structure, power
ir                     5.66% (VDD)                          5.66% (VDD), unchanged grid
=====================  ===================================  ===================================

The worst hold paths are now ``page_in`` to ``page_out`` registers, whose
clock arrives about 90 ps after the registers' mean, and scan hops inside
the decide stage. The clock slew and the ``page_out`` skew remain: the gaps
shortened the detours but the tree builder still clusters sinks across the
bank columns. Both need a tree that is told about the macros, or leaf
buffers for the ``page_out`` registers placed by a script of their own.
