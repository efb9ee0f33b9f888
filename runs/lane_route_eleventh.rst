Lane run 31: look-ahead merge unit, SRAM clock leaves, remap pocket
===================================================================

Run 31 is the first routed build of the look-ahead merge unit (commit
e8efecb, run record *Lane run 30*). It was built from synthesis at 8
threads; its stage stamps equal those of commit 80dc3e0. Three builds that
stopped at the global-route stage came before it, on the way to the fixes
below; they are recorded here as builds 31a to 31c, and a trial of port
buffers as 31d.

Remap pocket
------------

The remap macro is narrower than the merge buffers above and below it in
the east column, which leaves a pocket between its east edge and the
core's, reached only through two gaps of about 5.6 um at its ends. With the
look-ahead merge unit, global placement put 473 cells there (322 of the
merge unit; run 29 had 53), the legalized wire length rose from 464,352 um
(run 29) to 507,294 um, and the stock global route of build 31a stopped with
203 units of overflow (M4 46, M5 153), all in those gaps (GRT-0116).

A placement blockage over the pocket made before global placement was
counted by the global placer as fixed area inside the output queue's
region as well (GPL-0301, 114.4% utilization there); one made after global
placement failed detailed placement's checks on the tap and end cells
inside it (DPL-0033). ``flow/dict_lane/place_pocket.tcl`` now finds the
pocket from the macros after global placement and moves the cells there to
the west edge of the column, at their own height (482 cells); detailed
placement legalizes them within 22.2 um. The legalized wire length is then
454,274 um, placement's setup +4.1 ps and hold -13.0 ps (run 30: +3.4 ps and
-12.6 ps), and the global route has no overflow at 39.0% of the tracks.

SRAM clock leaves
-----------------

Build 31b kept the tree stage of run 29. Its tree met setup (+0.7 ps,
hold -29.3 ps left to the global-route repair), but at the global route
the old SRAM clock leaf ``clknet_leaf_6_clk`` (one ``BUFx12f``, 15 loads,
137.5 fF) read 554 ps of wire delay to the merge unit's clock gate and
543 ps to an SRAM clock buffer at the slow corner. The global-route repair
started at -553.4 ps setup and -532.7 ps hold and stopped in its full route
with GRT-0116.

The tree stage's SRAM clock leaves (build 30e, run record *Lane build 30e*)
were merged for run 31: seven ``BUFx8`` leaves for the 13 SRAM clock pins,
each on the tree net whose arrival suits it, and the merge unit's registers
held after the mean by buffers at its clock gate. The tree stage then ends
at +0.3 ps setup and -33.3 ps hold, and the global-route repair starts at
-300.2 ps and -83.7 ps.

Global-route repair
-------------------

Build 31c put the buffers at slow drivers at the mean place of their loads.
That left the weak drivers of the south merge buffers' long write-data nets
to drive the whole wire, at 0.81 to 0.86 ns at SS, and the repair ended at
-131.3 ps setup and -0.1 ps hold. The buffers stand beside their drivers
again in run 31. The repair's incremental routes and its full route may
now end with overflow, which the detailed route clears; run 31 had none.

Run 31's repair ended at -131.3 ps setup, -37.2 ps hold and -11.39 ns TNS,
with global-route parasitics and the flow's written constraints:

* ``page_in[107]`` to ``page_out[107]``: the port drives 58.2 fF over
  147 um to a wire buffer that placement's repair put there (309 ps). Run
  28 had the same wire buffer 133 um from the pin.
* ``u_back/u_merge/land[0]`` to ``order[0]`` (-117.3 ps): through a
  ``HB4xp67`` hold buffer of the tree stage (170 ps) on a net with 11
  loads.
* Hold -37.2 ps at WC on ``page_out[13]``, whose clock comes 112 ps after
  that of the register from which the written constraints count the port
  delays.
* Nets such as ``u_back/merge_out_entry[10]``, from the merge unit to the
  logic west of the index buffers, were routed round those macros on M2
  and M3 (440 um of guides for 55 um between the pins), up to 0.86 ns of
  slew.

Shift hold went from -20.2 to +8.0 ps with 13 hold buffers.

Build 31d gave each input port whose loads stood more than 30 um from its
pin a buffer at the pin (51 ports). Its repair stopped after the port
buffers with EST-0104 (inconsistent parasitics state) at the next
parasitics estimate; it is kept off the flow.

Repair stage
------------

The detailed route ended with no violation. The repair stage ran its three
rounds (two functional, one in scan shift).

* Round 1 read -172.4 ps setup (TNS -20.09 ns) and -10.3 ps hold on its
  extraction with the source constraints. The hold cell trim swapped 149
  delay cells for faster ones (-120.5 ps); design-rule repair resized 6
  cells and put 14 buffers on 66 nets, setup repair resized 33 cells, and
  hold repair added 85 buffers and 14 delay cells, with 18 buffers at slow
  drivers: -11.7 ps and -12.0 ps before the route, 661 nets to route. The
  route took four sessions: three stopped with DRT-1231 on scan enable pins
  of unchanged flops (``g_entry[5].value[55]``, ``stripe_rows[10]``,
  ``last_distinct[0]``), whose nets were freed for the next session, and
  the fourth ended with no violation.
* Round 2 first stopped in design-rule repair with RSZ-0074 on
  ``u_back/g_buffer[0].b_merge_write`` ("found route to 1 pins, expected
  7"): the trim had taken out that net's hold buffer, and the repair's
  buffering read the net's global route from before. A full global route
  at the start of the round did not change that, since the loads are
  joined again inside the incremental session. Rounds after the first now
  size and swap cells only (commit 80dc3e0), and the slow drivers are
  buffered as before.
* Round 2 then read -36.4 ps setup and -1.6 ps hold on round 1's
  extraction. The trim swapped 13 delay cells and took out 2 hold buffers
  (-12.3 ps); sizing, 6 delay cells and one slow-driver buffer left -9.5 ps
  and +0.5 ps before the route, on 71 nets. Its route took three sessions,
  the first two stopping with DRT-1231 on the same scan enable pins as in
  round 1.
* Round 3, in scan shift, read +5.0 ps hold and changed nothing; its route
  session still stopped once with DRT-1231 on ``stripe_rows[10]``'s scan
  enable pin before the second ended clean.

The route sessions time their result with the flow's written constraints,
whose port delays count from another register than sign-off's: after
round 2 they read -10.2 ps setup and -31.0 ps hold, where the source
constraints on round 2's extraction read -9.5 ps and +0.5 ps before the
route.

Rounds 2 and 3 were run by hand with the stage's commands at commit
80dc3e0 from round 1's database, and the stage's stamp was written for that
commit's hash; round 1 had run with the stage of commit c629a4b, whose first
round the later commits do not change.

Sign-off
--------

``signoff run signoff/dict_lane.toml`` on run 31 gave SIGNOFF OPEN with 26
checks passing: clocks, routing, DRC, LVS, IR drop, parasitics, macros,
equivalence, bench, gate simulation and mutants pass. Open:

* slack: setup -13.8 ps at SS on 3 of 21,793 endpoints (TNS -0.03 ns):
  ``page_in[56]`` to ``page_out[56]``, then ``u_back/u_merge/out_last`` into
  the merge buffer ``g_buffer[0].u_buffer_b`` (-10.2 ps, through the SRAM's
  typical-only view, an estimate) and ``land_single[1]`` to ``order[0]``
  (-4.7 ps). Every hold check passes (worst +1.8 ps at FF), and setup at TT
  and FF has +67.1 and +105.5 ps. The compare loop, -17.0 ps on 118
  endpoints in run 29, is within 5 ps.
* electrical: 42 pins over the slew limit at SS and 2 at TT and FF, worst
  ``u_back/_3362_/A2`` (0.658 ns) and ``u_back/_3178_/C`` (0.545 ns) on
  ``merge_out_entry[10]`` and ``[74]``, then the output queue's inputs for
  value bits 34 to 39 (0.34 to 0.38 ns). No SRAM clock pin is over.
* record: no row yet.

=====================================  ===================  ===================
Figure (sign-off)                      Run 29               Run 31
=====================================  ===================  ===================
setup at SS, endpoints                 -17.0 ps, 118        -13.8 ps, 3
hold at FF                             -12.8 ps             +1.8 ps
pins over the slew limit at SS         22                   42
port register skew at SS on clk        33.6 ps              27.9 ps
clock slew at TT                       39.2 ps              27.1 ps
IR drop, worst rail (estimate)         0.46%                0.63%
synthesized cells                      45,189               46,511
utilization                            52.3%                52.9%
mutants caught, all and control        28 of 30, 18 of 20   28 of 30, 18 of 20
=====================================  ===================  ===================

Own checks on run 31: ``make scan-shift-lane`` (2 of 2 chains, 9,985 and
82 flops), ``make reset-x-lane`` (no output unknown; also passed on the
synthesized netlist before placement) and ``make sram-pin-pads`` (no
M4.W.3 marker with or without the SRAM pins) pass. The checks that need the
cluster did not run, since the cluster was not built on run 31's views.

Report lines
------------

From run 31's stage logs and sign-off, except the first two blocks: build
31a's stock global route and the RSZ-0074 stop of round 2's first attempt,
whose logs later runs in the same folder replaced; those lines were read
from the logs at the time::

  M4              684183        147192           21.51%             1 /  0 / 46
  M5              478712        193533           40.43%             1 /  3 / 153
  Total          2666798       1056532           39.62%             3 /  4 / 203
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_back/_5290_/Y' and net 'u_back/g_buffer\[0\].b_merge_write' at grid (101745, 214605): found route to 1 pins, expected 7

  Placement: pocket east of the remap macro, 129.77 96.34 154.66 135.60 um
  Placement: 482 cells moved from the pocket to the west edge of the macro column
  Clock tree: u_back/u_merge/u_clock_gate.u_icg registers from -33.1 to +19.0 ps of the mean behind 3 buffers
  Clock tree: sram_clock_leaf_1 drives 3 SRAM buffers over 31.5 um from 102.0 um away, on clknet_1_0_0_clk_regs, 122.2 ps from its input to the SRAMs
  Route repair: 72 buffers at slow drivers
  ECO: 149 hold cells swapped for faster cells on paths that miss setup
  ECO: 52524 cells held, 661 nets to route again
  [ERROR DRT-1231] Pin u_back/u_output_queue/g_entry\[5\].value\[55\]$_DFF_P_/SE does not have access point
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* The cluster on run 31's views, and with it flat timing, the IR sum, the
  SLVT share with lanes and latency.
* The page feed-through: a buffer at each far ``page_in`` pin (build 31d)
  stopped with EST-0104 and was not traced.
* The two detoured nets: the logic west of the index buffers that reads the
  merge unit's output was not moved.
* The DRT-1231 stops in every round's route sessions (one pin a session).

