Lane run 25: page bus hold, clock tree fixes and the repair order
=================================================================

Run 25 takes the misses of run 24's sign-off at their causes, on the same
floorplan, 8 threads and the outline of RTL freeze. It was built three
times to its global route (25a to 25c), each time with more of the changes
below, and then built from synthesis to its sign-off in the release build
(below).

Changes
-------

* ``page_in`` may change 50 ps before the lane's mean clock arrival
  (``constraints/dict_lane/func.sdc``), so that the lane holds the north
  lanes' page bus with delay ahead of its page registers. At FF the spine's
  registers are clocked about 46 ps before the lanes' (cluster runs E6 and
  E7).
* A tree net driven on one side of a macro and loaded on the other gets a
  buffer among the far loads (``flow/common/clock_crossings.tcl``). In run
  24 ``clknet_4_8_0_clk_regs`` detoured round the heap to the output
  queue's leaf buffers, whose registers were clocked 105 ps after the mean.
* Each clock gate whose registers lie more than 12 ps from the clock's
  mean moves onto a tree net within 30 um that suits it, and a move that
  does not help is taken back (``flow/common/clock_gate_balance.tcl``). Run
  24's worst setup path lost 82 ps between the merge unit's gated registers
  and the ungated tree.
* The repair after global routing fixes design rules on placement
  parasitics and legalizes and routes its cells before the timing repair,
  then buffers each driver still over the slew limit on the global route
  (``flow/common/slew_drivers.tcl``).
* One layer adjustment setting for global routing, its repair and the
  repair stage, and a common start and end of the lane's and the cluster's
  repairs on the global route.

Builds to the global route
--------------------------

=====  ==========================================  ===========  ============  ============  ==========================
Build  Flow                                        After tree   Hold buffers  Route repair  Left
=====  ==========================================  ===========  ============  ============  ==========================
24     run 24                                      +2.7 / +8.0  1,888         -2.8 / +3.8   AO21 and clock leaf slew
25a    page bus minimum, common repair script      +2.7 / +8.0  2,493         -4.5 / -5.5   AO21 and clock leaf slew
25b    as 25a, loads across macros buffered        +2.7 / +8.0  2,698         stopped       GRT-0183
25c    as 25b, gates balanced, new repair order    +2.1 / +8.0  2,455         +0.5 / -12.4  58 pins over the slew limit
=====  ==========================================  ===========  ============  ============  ==========================

Figures are the flow's own setup and hold slack in ps, after the tree with
placement parasitics and after the repair with global-route parasitics.
Every global route had no overflow (36.4% of the derated tracks used in
25c).

In 25b the repair's design-rule pass, timed on the global route, stopped
with GRT-0183 (heap underflow during 3D maze routing) on a net that it had
just made. It stopped the same way with ``-max_wire_length 100`` and with a
full global route after it. Three trials on 25b's global route, outside
the flow, led to 25c's order:

==========================================================  ==============  ===================
Trial on 25b's global route                                 Setup / hold    Slew misses left
==========================================================  ==============  ===================
design rules on placement parasitics, 100 um wire limit     -20.2 / +7.6    AO21 drivers
design rules on placement parasitics, routed incrementally  +0.1 / +8.0     55 pins
as above, then a BUFx6f beside each slow driver             +0.1 / +8.0     none
==========================================================  ==============  ===================

In 25c the clock gate balance moved 18 of 24 gates in the flow, among them
the output queue's entry gates from up to +46.1 ps to within 4.4 ps of the
mean and the merge unit's gate from -36.4 to -9.2 ps. The repair left one
hold miss (``page_out[125]``, -12.4 ps, a ``page_in`` path) and 58 pins
over the slew limit, 49 of them scan enable pins of the sort network's
registers at up to 377 ps. Those are fanout nets of the enable tree: design
rules repaired on placement parasitics do not see their routed slew, and a
buffer beside the driver does not split the load.

Routed, repaired and signed off
-------------------------------

Run 25 was built by ``make signoff`` in an empty build folder from a clean
clone of commit 974dade, whose lane stage stamps equal those of d63862c, 8
threads. Its tree and global route repeated 25c exactly (+0.5 ps setup,
-12.4 ps hold after the repair). Stage times: synthesis to placement checks
12 minutes, tree 6, global route and repair 12, detailed route 86, repair
stage 31, final 4, views 2.

* Detailed route: 4 violations left at iteration 30 (run 24: 6).
* Repair stage, before its repair, with parasitics extracted from the
  route: setup -43.8 ps, TNS -1,608 ps, hold -2.6 ps. It then found 20
  slew violations and put 11 buffers on 20 nets, resized 128 cells for
  setup and added 169 hold buffers; 595 nets were routed again in two
  router runs (the first stopped with DRT-1231 at two scan enable pins, whose
  nets were freed for the second). After it, with extracted parasitics:
  setup -75.9 ps, TNS -2,255 ps, hold +3.4 ps.
* Sign-off at d63862c: SIGNOFF OPEN, 24 checks passed, open slack, clocks,
  electrical and record. At d4f67d0 the same run gave SIGNOFF FAIL only
  because the pending row for run 24's router violations was no longer
  needed; the rows were brought up to run 25 and the run repeated.

==========================  ==========================  ==========================
Sign-off item               Run 24                      Run 25
==========================  ==========================  ==========================
setup at SS                 -77.9 ps, 913 endpoints     -75.9 ps, 87 endpoints
TNS at SS                   -15.3 ns                    -2.49 ns
hold (func, FF)             -4.9 ps                     +3.4 ps
hold (shift, FF)            -4.9 ps                     -2.2 ps
port register skew (SS)     105.1 ps, 96 registers      57.5 ps, 96 registers
clock slew (TT)             127.7 ps, 44 pins           111.7 ps, 30 pins
slew over 0.32 ns (SS)      18 pins, worst 0.646 ns     25 pins, worst 0.532 ns
capacitance over limit      none                        3 pins, 26.9 fF
router violations, DRC      6, clean                    0, clean
IR drop (estimate)          0.71%                       0.57% (VDD)
==========================  ==========================  ==========================

Of the 87 endpoints that miss, 40 are in the output queue, 42 are page bus
registers behind the delay that holds ``page_in`` (up to -12.3 ps), and 5
are in the merge unit (up to -6.6 ps): the clock gate balance took the merge
unit's gated registers close to the tree's mean. The worst path now runs from
``u_back/u_rewrite/push_valid`` to the output queue's entry 7, through
``u_back/wire14007``, a buffer that the repair stage's design-rule repair
put on a routed net, as ``HB1xp67_ASAP7_75t_L``: 204 ps at 0.503 ns of
slew. All five of its buffers (``u_back/wire14004`` to ``wire14008``) are
that delay cell, and they carry the worst slew and all three capacitance
misses. The repair stage's OpenROAD run never applied the flow's list of cells
not to use (``DONT_USE_CELLS``), which only the stock flow's own stages
apply, so its design-rule repair took the smallest buffer-like cell, and
its repair decided on wire-load estimates for the nets it changed
(EST-0027). The repair stage therefore made setup 32 ps worse than the
route it started from, as in run 24 (15 ps).

What is not done
----------------

The repair stage is still on the final path, and its design-rule and setup
repair harm more than they mend. The next lane run applies the list of
cells not to use in every repair script of the project's own. The scan
enable slew of 25c, repaired on the global route after legalization, was
not tried. The gate balance was first tried alone on 25b's tree database,
where it kept 17 of 34 moves.

Report lines
------------

From the flow logs of 25c::

  Clock tree: 8 nets split, 52 loads moved across macros
  Clock tree: u_back/u_merge/u_clock_gate.u_icg registers from -36.4 to -9.2 ps of the mean, on delaynet_7_clk
  Clock tree: 17 of 19 clock gate moves kept in the first pass
  Clock tree: 1 of 5 clock gate moves kept in the second pass
  [INFO RSZ-0032] Inserted 2455 hold buffers.
  Total          2666661        969401           36.35%             0 /  0 /  0
  Route repair before
  worst slack max -82.8
  worst slack min -21.3
  Route repair: 27 buffers at slow drivers
  Route repair after
  worst slack max 0.5
  worst slack min -12.4
  tns max 0.0

From run 25 in the release build::

  [INFO DRT-0199]   Number of violations = 4.
  ECO before repair
  worst slack max -43.82
  worst slack min -2.59
  ECO: 50488 cells held, 595 nets to route again
  ECO: detailed route stopped at pins without access ({u_back/u_output_queue/g_entry\[3\].value\[38\]$_DFF_P_/SE} ...); wires of 2 nets removed (net9994 net10174), ...
  worst slack max -75.88
  worst slack min 3.36
       1   26.2092    0.5033    0.2046    1.1212 ^ u_back/wire14007/Y (HB1xp67_ASAP7_75t_L)
  SIGNOFF OPEN dict_lane (not signed off): 24 passed; open: slack, clocks, electrical, record; ...

From 25b::

  [ERROR GRT-0183] Net u_back/net13267: heap underflow during 3D maze routing.
