Lane build 28a: clock leaves and the buffers across macros
==========================================================

Build 28a takes the two clock misses of run 27's sign-off at their causes.
It reruns the clock tree stage and the global route with its repair on run
27's placement, at 4 threads, and stops there. It was neither routed nor
signed off. The stage stamps of run 27's build were taken at 8 threads, so
the two stages' commands were run directly. Its stage scripts differ from
the commit that records it only in comments, and the tree stage run again
at that commit printed the same clock tree, repair and slack lines.

Causes
------

Clock slew, 27 pins over 60 ps at TT in run 27:

* 25 are ``ring_clk`` registers of the ring node and the crossing (60.4 to
  66.0 ps). The tree builder put the ring tree's leaf buffers on the heap,
  and legalization moved them to the heap's edges, 36 to 45 um from the
  centre of their registers east of it. Four ``BUFx8`` stood at the heap's
  south-west corner, each driving 11 to 14 registers on a net of 42 to 49 um
  half-perimeter.
* 2 are merge unit registers, ``u_head_b/slot[341]`` and ``slot[352]``
  (114.3 ps). The tree builder hung them on ``clknet_leaf_22`` of
  ``merge_clk`` (a ``BUFx12f`` with 24 loads), 70 um north of its buffer,
  while the other 22 loads lie within 25 um of it.

No later stage moved these cells: they stand at the same places in the tree,
global-route and final databases. The tree stage's estimate, with clock wires
at M5's resistance, read 69.1 ps on 3 pins, and the global route 99.0 ps.

Port register skew, 67 of 387 registers over 47.2 ps at SS in run 27: all
are ungated output queue registers on the spine edge (``res_out_*``,
``credit_in``) and ``rst_n_q``, 47.2 to 53.8 ps after the mean, on leaves 54
to 60 of ``clk_regs``. Their branch runs from ``clkbuf_4_8_0_clk_regs``,
east of the heap, to the buffer that the clock stage adds for loads across a
macro, west of it. That buffer hung below the driver, so these registers sat
11 buffers from the port where the rest of the ungated tree has 10, and its stage
with the wire round the heap took 92.1 ps (late, SS). The tree stage
estimated them at +23 ps and the global route at +47.1 ps.

Fix
---

The clock tree stage now runs ``flow/common/clock_leaves.tcl`` before it
splits nets across macros, with its limits in ``flow/dict_lane/cts.mk``:

* A clock pin farther than 40 um from its leaf buffer moves to the nearest
  leaf of the same tree within 40 um. In 28a 7 pins moved, the two merge
  registers to a leaf 9 um away.
* A leaf buffer farther than 20 um from the centre of its clock pins moves
  to that centre with its dummy loads, unless the centre lies on a macro. In
  28a 8 moved, the six ``ring_clk`` leaf buffers among them, so that the ring
  tree needs no buffer across the heap.
* The buffer for loads across a macro (``flow/common/clock_crossings.tcl``)
  is a copy of the driver on the driver's own input net, so its loads keep
  their depth in the tree.

Results
-------

Clock figures come from a timing session of the stage databases with the
committed SDC, propagated clocks and 5% derates. The same session gave
sign-off's 114.3 ps (27 pins) and 53.8 ps (67 of 387) on run 27's final
database with its extracted parasitics. Slack is the flow's own, with
``scan_en`` free.

==============================================  ===================  ===================
Item                                            Run 27               Build 28a
==============================================  ===================  ===================
clock slew at TT, tree stage                    69.1 ps, 3 pins      42.1 ps, none
clock slew at TT, global route                  99.0 ps, 26 pins     44.0 ps, none
port register skew at SS, tree stage            41.5 ps              20.5 ps
port register skew at SS, global route          48.2 ps, 6 over      19.6 ps, none over
``credit_in`` from the mean, global route       +47.1 ps             -6.9 ps
``clk`` register mean at the tree stage (WC)    332.3 ps             339.2 ps
hold buffers at the tree stage                  2,455                1,669
setup / hold after the tree stage's repair      +2.1 / +8.0 ps       +0.7 / +8.0 ps
setup / hold after the route repair             +0.5 / -12.4 ps      -0.3 / -10.5 ps
global route overflow, track use                0, 36.35%            0, 36.27%
==============================================  ===================  ===================

At global route the highest clock slew of 28a is at the SRAM clock pins
(43 to 44 ps), and no flop is above 40 ps. The port registers span -15.0 to
+19.6 ps about the mean, the latest being the input queue's ``input_data``
registers.

Report lines
------------

::

  Clock tree: u_back/u_merge/u_head_b/slot\[341\]$_DFFE_PP_ moved from clknet_leaf_22_u_back\/u_merge\/merge_clk to clknet_leaf_20_u_back\/u_merge\/merge_clk, 9.1 um away
  Clock tree: 7 clock pins moved to a nearer leaf
  Clock tree: clkbuf_3_4_0_ring_clk moved 37.2 um to the centre of its 14 clock pins
  Clock tree: 8 leaf buffers moved to their clock pins
  Clock tree: 6 nets split, 37 loads moved across macros
  Clock tree: ring_clk delayed by 14 buffers to 339.2 ps, clk at 339.2 ps
  [INFO RSZ-0032] Inserted 1669 hold buffers.
  Route repair after
  worst slack max -0.3
  worst slack min -10.5

Not done
--------

Detailed routing and sign-off were not run, so the extracted figures are
open. From global route to sign-off run 27 lost 15.3 ps of clock slew and
5.6 ps of port skew. The ``clk`` register mean at the tree stage came 6.9 ps
later, probably because each copy hangs its wire round the macro on the
upper tree net, so the SRAM clock pins now lie 64.5 to 104.7 ps before it
(57.6 to 97.8 ps in run 27). Shift mode and the cluster's tree were not looked at.
