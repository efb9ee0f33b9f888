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
macro column. Why their slew comes back in each route was not traced. The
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

Not done
--------

* The repair stage's third round (scan shift), the final stage, the views
  and the sign-off run: the build was still in the third round when this
  record was written, so run 33 has no sign-off figure, and equivalence,
  gate-level simulation and the lane's netlist checks have not run on the
  mended RTL.
* The cluster on run 33's views, and with it flat timing, the IR sum, the
  latency and SLVT checks and the cluster's four-state reset on final
  netlists.
