Lane run 33: ring and flag mends, the repair stage's slew limit
================================================================

Run 33 is the lane built from synthesis in an empty build folder, at 8
threads, with the RTL of commit b3d2a48 and the flow of commit 58c447d.
The RTL carries three mends, each with a bench test that failed before it:
the crossing's acknowledge toggle clears only under the ring side's
crossing reset (``ring_access_resets``), idles travel and leave as 9'h000
(``ring_idles``), and after the first flag no row reads the table or the
heap (``flag_lookups``). The flow's repair stage on the routed database now
holds slew to 304 ps at both levels (``ECO_SLEW_LIMIT`` in
``flow/common/eco.mk``) and prints the limit and the worst slew against it
in every report.

Stages
------

Stage times at 8 threads, in minutes: synthesis 2, floorplan 2, its check
0.5, placement 11, scan 1, placement checks 3, tree 14, global route and
its repairs 53 (the global route alone 11), detailed route 105, and the repair
stage's first round 80 (three route sessions, two of which stopped at
once with DRT-1231 on a scan enable pin) and its second 60. The
detailed route had 28,315 violations after its first iteration, 6,586
after the second, 39 after the fourth and none at the end.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point (report)
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement checks
     - -0.9
     - -12.1
     - ideal clocks
   * - tree stage
     - +0.7
     - -28.4
     -
   * - global route, before its repair
     - -145.7
     - -56.2
     -
   * - global route, after its repair
     - -81.0
     - -25.6
     - ``page_out[70]``, then ``u_merge/order[0]`` at -23.4
   * - routed and extracted, before the repair stage
     - -122.7
     - -5.5
     - 149 pins over 304 ps, worst 520.7 ps
   * - repair round 1, before its route
     - +0.2
     - -13.5
     - 5 pins over 304 ps
   * - repair round 1, after its route
     - -80.7
     - -13.4
     - the route's own report, 15 pins over 304 ps, worst 629.0 ps
   * - repair round 2, on round 1's extraction
     - -108.7
     - +1.8
     - -14.8 and -10.2 after the hold cell trim
   * - repair round 2, before its route
     - +2.3
     - +1.8
     - 1 pin over 304 ps, the clock gate below
   * - repair round 2, after its route
     - -83.7
     - -13.4
     - the route's own report, 9 pins over 304 ps, worst 555.0 ps
   * - sign-off, after round 3
     - -109.2
     - +1.6
     - 3 pins over 320 ps at SS, worst 526.0 ps

Lines from the repair stage's first round::

  ECO slew limit 304 ps on the design: worst slew 520.7 ps against 304.0 ps, slack -216.7 ps, 149 pins over
  ECO: 118 hold cells swapped for faster cells on paths that miss setup
  ECO: 28 buffers at slow drivers
  ECO slew limit 304 ps on the design: worst slew 520.7 ps against 304.0 ps, slack -216.7 ps, 5 pins over

and from its second::

  ECO after repair, before route
  worst slack max 2.25
  worst slack min 1.77
  ECO slew limit 304 ps on the design: worst slew 526.0 ps against 304.0 ps, slack -222.0 ps, 1 pins over

Each round meets setup, hold and the slew limit before its route and
loses them in it: the route's own report read -80.7 ps and 15 pins over
the limit after round 1, and -83.7 ps and 9 pins after round 2. The pins
over the limit are mostly the merge buffers' write data
(``u_back/g_buffer[0].u_buffer_a/u_macro/wd_in[127]`` at 555.0 ps) and
the inputs of ``u_back/_4439_`` and ``_5632_``, on nets that cross a
macro column. Two of them are traced below. The
third round, in scan shift, repairs hold only.

A clock gate on a long delay net
--------------------------------

The worst slew of every round is a clock pin,
``u_front/u_stash/g_entry[6].u_gate.u_icg/CLK`` at 520.7 ps at SS on the
route. The tree builder's latency balancing hung two clock gates on one
delay buffer, ``delaybuf_4_clk`` (``BUFx12f``) at (78.2, 122.7): that
stash gate at (55.9, 32.6) and the sort network's hold gate at (89.0,
196.2). The routed net holds 349 um of wire, 110 um of it on M3 and 13 um
on M2. The tree stage's leaf step moves clock pins between ``clkbuf``
leaves and moves those leaves to their pins, so delay buffers and the gates
behind them are out of its reach, and the repair stage does not buffer
clock nets. The fix belongs in the tree stage (a delay buffer for each gate
group, placed with it) and needs the lane rebuilt from its tree; it was not
made in this run.

Third round, final stage and views
----------------------------------

The third round, in scan shift, found no hold miss in shift ("No hold
violations found", 0 delay cells, 0 nets to route again), and its route
session changed nothing: its report repeats round 2's figures line for
line. The build stopped while that round's route was running. The round
was run again from round 2's database with the stage's inputs and settings
unchanged: make ran the stage with its command list
cut to the third round (``lane_eco_COMMANDS`` given on the command line),
so the stamp carries the full stage's hash, and rounds 1 and 2 were not run
again. The round took 25 minutes, the final stage 6 and the three views 10.

Sign-off
--------

``signoff run signoff/dict_lane.toml`` on run 33 gives SIGNOFF OPEN with 26
checks passing: equivalence, gate-level simulation, bench, coverage,
mutants (28 of 30, 18 of 20 in control), clocks, routing, DRC, LVS, IR
drop (0.43%), power and hold in every mode pass. Open:

* slack: setup -109.2 ps at SS on 2 endpoints (TNS -0.118 ns),
  ``page_in[75]`` to ``page_out[75]``, the page feed-through, and -9.1 ps
  from the merge buffer ``g_buffer[1].u_buffer_b`` to ``u_merge/order[0]``
  (an estimate, through the SRAM's typical-only view). Setup at TT and FF
  is met (+1.1 ps, +62.8 ps); hold is +1.6 ps at FF.
* electrical: 3 pins over 0.32 ns at every corner in both modes:
  ``u_front/u_stash/g_entry[6].u_gate.u_icg/CLK`` (0.526 ns at SS, 0.519 ns
  at TT), ``u_back/_4439_/A1`` and ``u_back/_5632_/A1`` (0.423 ns at SS).
  The merge buffers' write data pins that the stage's own report lists over
  304 ps (up to 555.0 ps on ``wd_in[127]``) are not among them.
* record: no row in runs/signoff.csv.

Lines from the sign-off run (pending reasons cut)::

  fail setup/func/SS: -0.1092 ns (at least 0), page_in[75] to page_out[75]$_DFF_P_/D; 2 of 21793 endpoints miss, by 0.1183 ns in all
  fail slew/func/SS: 3 pins over; worst u_front/u_stash/g_entry[6].u_gate.u_icg/CLK 0.526 ns (at most 0.32), u_back/_4439_/A1 0.4227 ns (at most 0.32)
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks check passes (clock slew 34.8 ps at TT on 10,067 register clock
pins, port register skew 35.2 ps at SS against 47.2 ps): the clock gate's
slow pin is a clock gate's input, and the gated clock that it drives is
fast again. Figures: 46,544 cells synthesized, 53,021 placed, cell area
8,028.9 um2, utilization 52.8%, wire 586,695 um, 0 router violations.

Why the route undoes each round
-------------------------------

Read on round 2's database with the extraction of its route:

* ``page_out[75]``: round 2 put six ``HB1xp67`` delay cells ahead of the
  register's D pin, placed beside the register at the south edge. The
  feed-through's ``BUFx12f`` (``wire3455``) stands 102 um north of the
  first of them, and the routed net between them runs 50 um on M3 and 52 um
  on M5 (34.8 ps of wire delay, 108.8 ps of slew at the first delay cell).
  The round timed the cells with no wire on the nets that it had changed
  (it printed EST-0027, no estimated parasitics; run record *Lane run 34*)
  and met setup (+2.3 ps); on the extracted route the path misses by
  109.2 ps. The page feed-through's window is narrow, with its hold budget
  at FF and its setup budget at SS, and each round's delay cells, timed so,
  move it out of the window on one side or the other.
* ``u_back/_4439_/A1`` and ``_5632_/A1``: round 2's slow-driver buffer
  ``eco_slew_r2_0`` (``BUFx6f``) stands at (115.2, 75.7) beside one load,
  the merge buffer ``g_buffer[0].u_buffer_b``'s ``wd_in[126]``, and drives
  three more loads 135 to 145 um north: ``g_buffer[1].u_buffer_b``'s
  ``wd_in[126]`` and the two cells. The routed net holds 145.6 um of M3 and
  38.3 um of M2.

The clock gate on delaybuf_4_clk is the one pin that no round could reach
(section A clock gate on a long delay net).

Not done
--------

* A fourth, functional round, which would take the delay cells off
  ``page_out[75]`` again, was not run: each round so far has met its
  figures before its route and missed them after it, by 80 to 110 ps, so
  another round of the same kind was not expected to converge.
* The tree stage's fix for the clock gate on ``delaybuf_4_clk``.
