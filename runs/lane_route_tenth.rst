Lane run 29: repair stage in rounds
===================================

Run 29 keeps run 28's database up to the route stage and runs the repair
stage again, now in three rounds at 8 threads (commits 942969e and
7363d9c). Each round extracts its input, repairs, and routes the changed
nets. The second round starts from the first's route, and the third
repairs hold in scan shift alone.

Causes and fixes
----------------

* In run 28 the one repair round put five delay cells on ``page_in[106]``:
  setup repair had rebuilt the path's buffers, and their new nets carry no
  extracted parasitics in that session. Extracted again, the path had
  66.7 ps of hold to spare and missed setup by 47.8 ps. A second round
  reads the first's route, so its trim reaches those cells.
* The hold cell trim now swaps a delay cell for the fastest of ``BUFx2``,
  ``HB1xp67``, ``HB2xp67`` and ``HB3xp67`` that keeps the worst hold slack
  through the cell at the margin. It used to test hold at the setup
  endpoint alone, which is unsafe on a net with other loads.
* No routed stage of the lane timed scan shift, and run 28 missed shift
  hold by 3.5 ps into a scan input. The third round times the shift
  constraints and repairs hold only.

Two faults were found on the way and fixed before the rounds were rerun.
The removed buffers' loads were kept by the timer's names, which leave
brackets bare, so the second round found no instance for
``page_out[106]$_DFF_P_`` (``invalid command name "NULL"``); they are now
kept by the database's names. The shift round first read its constraints
on the database alone, before the tree counted as built, so the mean clock
arrival that the port delays count from came from an ideal clock. It saw
-291 ps of hold on 265 endpoints, inserted 303 buffers and stopped with
GRT-0116 on 2,400 nets. With the flag set and the constraints read again
on the routed parasitics it saw +4.2 ps.

The first round ran with the stage as committed in 942969e less the name
fix, which only matters once a buffer is removed, and the first round
removed none. Rounds two and three were then run from the first's
database with the stage's own commands, rather than rerunning the first.

Rounds
------

=====  =========  ===========  ===========  =====================================  ======  =========
Round  Mode       Setup in     Hold in      Changes                                Nets    Setup out
=====  =========  ===========  ===========  =====================================  ======  =========
1      func       -59.4 ps     -6.7 ps      17 cells swapped, 123 resized,          682     -81.0 ps
                                            138 hold buffers, 5 delay cells,
                                            43 + 24 slew buffers
2      func       -81.0 ps     -3.5 ps      6 cells swapped, 4 buffers out,         57      -17.0 ps
                                            9 resized, 8 hold buffers,
                                            2 + 2 slew buffers
3      shift      met          +4.2 ps      1 hold buffer                           2       -17.0 ps
=====  =========  ===========  ===========  =====================================  ======  =========

Setup and hold are the stage's own timing on its extraction, at the start
of each round and after its route. The second round's trim alone took
setup from -81.0 to -13.5 ps. Every route session finished with no
violation and no open net.

Sign-off
--------

Sign-off gave SIGNOFF OPEN with 26 checks passing.

==========================  ==========================  ==========================
Sign-off item               Run 28                      Run 29
==========================  ==========================  ==========================
setup at SS                 -47.8 ps, 237 endpoints     -17.0 ps, 118 endpoints
TNS at SS                   -1.11 ns                    -0.49 ns
hold (func, FF)             -13.5 ps, 8 endpoints       -12.8 ps, 6 endpoints
hold (func, TT)             -5.2 ps, 2 endpoints        -3.7 ps, 1 endpoint
hold (shift, FF)            -3.5 ps, 1 endpoint         met
slew over 0.32 ns (SS)      29 pins, up to 0.461 ns     22 pins, up to 0.461 ns
router violations, DRC      0, clean                    0, clean
IR drop (estimate)          0.46%                       0.46%
==========================  ==========================  ==========================

The worst setup path is now the merge unit's compare loop
(``u_head_a/head[86]`` to ``u_head_a/slot[239]``, -17.0 ps), and the
``page_in`` setup misses are gone.

``page_in[3]`` still misses hold at FF by 12.8 ps. The stage times with the
flow's written constraints, whose port delays count from one register
(``u_back/u_output_queue/res_out_data[33]``) chosen when they were written.
Sign-off reads the constraints again on its own parasitics and counts from
``u_front/u_decide/window_key[92]``, whose clock arrives at 200.7 ps at FF.
The page register's clock arrives at 228.3 ps, through the tree's
``clknet_1_0_0_clk_regs_across`` buffer (42.2 ps). The stage saw +5.0 ps
of hold at its margin, so the two references differ by about 18 ps there.
A repair round that reads the source constraints on its own extraction, as
the shift round now does, would time the page bus as sign-off does; this
was not built.

The 22 slew pins at SS are seven SRAM clock buffer inputs on
``clknet_leaf_6_clk`` (0.37 to 0.46 ns), and loads of the two buffers that
the second round put at slow drivers. ``eco_slew_r2_1`` drives 15 loads,
of which 14 are over (0.32 to 0.36 ns): scan enables of the confirm unit
and four buffers (``place9798`` to ``place9802``). ``eco_slew_r2_0``
drives ``u_back/_4120_/A1`` (0.41 ns). Such a buffer goes at the driver and takes over the
whole net, and its new net is timed without extracted parasitics in the
round that adds it, so the last functional round can leave its loads over
the limit. The lookup unit's net of run 28 is no longer over.

Report lines
------------

::

  ECO: 6 hold cells swapped for faster cells on paths that miss setup
  ECO: 4 hold buffers taken out on paths that miss setup
  ECO: 50556 cells held, 57 nets to route again
  ECO: detailed route left violations on 0 nets, in session 1 of 5
  worst slack max -17.00
  worst slack min 5.04
  fail setup/func/SS: -0.017003 ns (at least 0), u_back/u_merge/u_head_a/head[86]$_DFFE_PP_/QN
    to u_back/u_merge/u_head_a/slot[239]$_DFFE_PP_/D; 118 of 21779 endpoints miss, by 0.4914 ns in all
  fail hold/func/FF: -0.012816 ns (at least 0), page_in[3] to page_out[3]$_DFF_P_/D; 6 of 21776
    endpoints miss, by 0.02432 ns in all
  SIGNOFF OPEN dict_lane (not signed off): 26 passed; open: slack, electrical, record

Stage times at 8 threads: round one 26 minutes, round two 21, round three
about 16 (its extraction came from the stopped attempt). Each round's
detailed route takes 11 to 15 minutes even for two nets, because the
router's first pass covers the whole lane. Sign-off took about 12 minutes.

SRAM clock leaf split
---------------------

A split of ``clknet_leaf_6_clk`` at the repair stage was timed on copies of
run 28's sign-off database, and kept off the flow (branch
``clock-leaf-split``). Loads were grouped by position within 100 um, and
three new ``BUFx12f`` at the groups' centres were fed from the leaf driver's
input net. Only the changed nets took global-route estimates, on both
sides, and the untouched database reproduced run 28's sign-off figures.

===========================================  ===============  ===============
Figure at SS unless stated                   Before           After
===========================================  ===============  ===============
slew at the 12 SRAM clock buffer inputs      0.208-0.458 ns   0.037-0.135 ns
pins over 0.32 ns                            29               22
setup into the leaf's SRAMs                  -11.3 ps         -74.4 ps
lane worst setup                             -50.7 ps         -74.4 ps
lane worst hold (SS / FF)                    +2.5 / -12.8 ps  -46.2 / -56.0 ps
===========================================  ===============  ===============

The slow slew had delayed the SRAM clocks by up to 155 ps, and the tree
was balanced with that delay in it. Removing it moved the table banks'
clocks about 130 ps before the register mean. The feed net grew from 38.7
to 56.7 fF, which delayed its other loads by 3 to 60 ps, among them the
forward unit's gated tree, and gave the new hold misses. The leaf has to be
split where the tree is built and balanced, not after routing.

Source constraints in the repair stage
--------------------------------------

After the run, the repair session was changed to read the source
constraints on its extracted parasitics with the tree counted as built, as
sign-off reads them (commit 5712d5d), and run by hand on a copy of the
second round's database. It read -17.0 ps setup and -13.7 ps hold at the
start, against sign-off's -17.0 ps and -12.8 ps at FF, where the written
constraints had read +5.0 ps of hold. Its repair put 16 delay cells ahead
of 11 page register inputs and ended at +6.3 ps setup and +0.2 ps hold
before routing. The incremental global route of its 59 nets then stopped
with GRT-0116 on one unit of M3 overflow in one tile, as the first attempt
at the shift round had on the same database with 2,400 nets. With
``-allow_congestion`` (commit b81437f) the session ends with GRT-0115 and
writes its database. Neither change has been through a detailed route or
a build yet.

Not done
--------

The merge loop (-17.0 ps) is the lane's worst setup path, as it has been
since run 9. The slew buffers of the last functional round are not
checked on extracted wires by any later round. The repair stage's open-net freeing path was again not exercised.
