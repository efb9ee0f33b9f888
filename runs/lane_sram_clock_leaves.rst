Lane build 30e: SRAM clock leaves at the tree stage
===================================================

Build 30e takes the SRAM clock slew of runs 28 and 29 to its cause in the
tree stage. It rebuilds the lane from synthesis at 4 threads, with the
same placement as run 28 (legalized HPWL 408,823.8 um in both), and stops
after the global-route stage. It was neither routed nor signed off.

Cause
-----

Sign-off of runs 28 and 29 found seven SRAM clock buffer inputs on
``clknet_leaf_6_clk`` over the 0.32 ns slew limit at SS (0.34 to 0.46 ns).
That leaf is one ``BUFx12f`` driving twelve SRAM clock buffers and
``delaybuf_6_clk`` over 84 by 145 um.

The tree stage hangs each SRAM clock buffer on the tree net whose arrival
suits it best. It gathered its candidate nets through cells named
``clkbuf*`` only. The register tree hangs behind the tree builder's delay
buffers (``delaybuf_29_clk`` to ``delaybuf_32_clk``), so the only
candidates were five nets of the macro tree, which feeds the clock gates
(``clk``, ``clknet_0_clk``, ``clknet_1_1__leaf_clk``, ``clknet_leaf_5_clk``
and ``clknet_leaf_6_clk``), all earlier than the target. The second choice
used each buffer's measured delay, which included the leaf's own long
wire, so every buffer stayed on that leaf. The leaf also feeds the merge
gate, whose registers the SRAM load held 28.6 ps after the register mean.

Fix
---

``flow/common/sram_clocks.tcl`` now hangs the SRAM clocks:

* SRAM buffers within 60 um of each other (width plus height) share a leaf
  buffer (``BUFx8``), which gives 7 leaves for 13 clock pins.
* The candidates are every net below the clock port through any buffer,
  less the nets that lead to a clock gate. A candidate counts its mean
  arrival at its loads, and it needs a pin within 120 um of the group that
  is not across a macro from it.
* The leaf stands at the tapped net's nearest pin and drives the wire to
  its group. The choice is measured three times, and the one nearest the
  target is kept.

The merge gate's registers are held 27 ps after the mean by two ``BUFx2``
at its clock pin (``CLOCK_GATE_OFFSETS``), which stands in for the SRAM
load that held them there in runs 28 and 29.

Results
-------

The run 28 column is its global-route database after the stage's repairs,
which run 29 shares. Build 30e's stage stopped in its repair (below). Its
first column is the global route before the repair, and its second the
database of a repair session run outside the flow, in which the last
incremental route was let finish with congestion and every net was then
routed again. The repair does not touch clock nets, but each route of
every net changes their wires. All figures are at global route unless
the row says tree stage, and offsets are in ps.

=============================================  ===================  ===================  ===================
Figure (WC unless stated)                      Run 28               30e, before repair   30e, repair variant
=============================================  ===================  ===================  ===================
SRAM clock buffer input slew                   203.7 to 459.5 ps    22.3 to 129.2 ps     22.7 to 126.8 ps
SRAM clock pins to the mean, tree stage        -92.5 to -75.9 ps    -61.2 to -22.9 ps
SRAM clock pins to the mean                    -82.4 to +27.6 ps    -76.2 to -25.5 ps    -76.6 to -26.1 ps
merge unit registers to the mean (WC, BC, TT)  +26.6, +21.6, +22.6  +30.1, +23.6, +25.8  +26.9, +20.5, +22.7
forward unit registers to the mean             +12.0 ps             +19.6 ps             +23.1 ps
largest port register offset (WC, BC, TT)      +30.3, +29.7, +31.3  +51.6, +47.1, +50.0  +33.0, +31.2, +33.1
largest clock pin slew at TT                   46.0 ps              42.7 ps              42.7 ps
setup, hold after the tree stage's repair      +0.9, -23.3 ps       +0.9, -24.0 ps
hold buffers at the tree stage                 1,898                1,779
overflow, track use                            0, 37.73%            0, 37.72%            0, 37.92%
route repair start: setup, hold                -153.5, -92.9 ps     -250.9, -50.6 ps
after design rules: setup, hold                -105.9, -112.3 ps    -103.8, -32.8 ps
after setup repair: setup                      +0.1 ps              +0.2 ps
after the stage's repairs: setup, hold         -15.0, +3.0 ps       stopped (GRT-0116)   -108.6, -6.7 ps
=============================================  ===================  ===================  ===================

A negative offset is a clock before the register mean.

The SRAM buffer input slew at global route is at most 129.2 ps, on the
remap's group, against 459.5 ps on the old leaf. The groups with the
longest leaf wires are the latest: ``g_buffer[0].u_buffer_b``, both macros
of ``g_buffer[1]`` and the remap are clocked 25.5 to 38.4 ps before the
mean, the other eight SRAMs 41.4 to 76.2 ps before it.

A first build of this fix let a leaf tap a net across the index buffers
from its group. That wire went round them, and at global route the remap
and ``g_buffer[0].u_buffer_b`` saw up to 224.9 ps of slew and were clocked
up to 9.7 ps after the mean. Its repair stopped with GRT-0183 (heap
underflow during 3D maze routing) inside the hold repair.

Clock figures come from a timing session of the stage databases with the
committed SDC, propagated clocks, its 5% derates and the slow (WC) and fast
(BC) libraries, and a second session with the typical libraries for clock
slew. Global-route figures use ``estimate_parasitics -global_routing``.
Setup and hold are the stage's own figures.

Report lines
------------

::

  Clock tree: u_back/u_merge/u_clock_gate.u_icg registers from -8.5 to +26.1 ps of the mean behind 2 buffers
  Clock tree: sram_clock_leaf_1 drives 3 SRAM buffers over 31.5 um from 98.2 um away, on clknet_1_0_0_clk_regs_across_net, 115.3 ps from its input to the SRAMs
  Clock tree: sram_clock_leaf_2 drives 2 SRAM buffers over 49.0 um from 100.2 um away, on clknet_1_1_0_clk_regs, 123.1 ps from its input to the SRAMs
  Clock tree: u_back/u_remap/u_macro/rclk              on u_back/u_remap/u_macro_rclk_buffer_clk 308.6 ps, 34.1 ps before the registers
  [INFO RSZ-0032] Inserted 1779 hold buffers.
  Route repair after design rules
  worst slack max -103.8
  worst slack min -32.8
  Route repair: 43 buffers at slow drivers
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Not done
--------

The stage's repair stopped at its last incremental route with GRT-0116, after
setup repair (+0.2 ps), hold repair and 43 buffers at slow drivers, so
this build has no repaired setup and hold and no shift-mode hold. The
tree-stage leaf split of the run 28 record stopped at the same place with
the same error. The congestion was not located.

The port register skew depends on the global route of one marginal net.
On the route before the repair ``rst_n_q`` is clocked 51.6 ps after the
mean at WC, over the limit of 47.15 ps, and after the variant's route
33.0 ps (run 28: 30.3 ps). Its clock passes ``clknet_2_2_0_clk_regs`` to
``clknet_4_10_0_clk_regs_across``, whose input slew was 204.5 ps in run 28
and 248.1 ps on the first route. That net has the same pins and places as
in run 28 and about the same wire capacitance (42.9 against 44.5 fF), and
its driver's input net ``clknet_1_1_0_clk_regs``, which now also feeds two
SRAM leaves, brings the same arrival (197.0 ps). Sign-off on a routed lane
will decide it. The forward unit's registers moved from +12.0 to +19.6
and +23.1 ps of the mean, which was not traced.

The repair variant missed setup by 108.6 ps on the merge loop
(``u_head_a/head[64]`` and ``slot[188]``, four endpoints below -60 ps,
TNS -1.97 ns) and left data nets up to 533 ps of slew, probably because
its last full route moved wires that the repair had timed. It is not part
of the flow.

The merge unit's registers are within 1.1 ps of run 28 after the variant's
route, and 2.0 to 3.5 ps later on the route before the repair. The offset
buffers come in steps of about 17 ps at WC.

Detailed routing, the repair stage and sign-off were not run, so every
figure here is a global-route estimate. The port register and clock slew
figures come from the project's timing session, not from sign-off, and on
run 28 they read 30.3 and 46.0 ps where its sign-off read 33.5 and
39.2 ps. The build ran the stage scripts of commit d74a3b6.
