Cluster run E15: views of lane run 33, the mended RTL
=====================================================

Run E15 is the cluster built from synthesis on the views of lane run 33, at
8 threads, in the same build folder as that lane, with the spine RTL of
commit 67d4fda (the ring root drives every idle as 9'h000) and the flow of
commit 58c447d; later commits change no stage input of either level. It is
the first cluster on the mended RTL.

Results by stage
----------------

Stage times at 8 threads, in minutes: views 6, synthesis 1.5, floorplan
and its check 2.5, placement 9.5, scan 1, placement checks 5, tree 4, global
route and its repairs 16 (the global route alone 8).

Port buffering inserted 778 input and 568 output buffers, as in E14. The
tree stage hung four repeaters for far clock pins and lifted two of them
one level, and ended at -91.2 ps setup and +8.0 ps hold. Every setup miss
from the tree stage on is the lane's: the lane's view gives ``page_in[75]``
the setup time of the lane's own miss on that bit (lane run 33, -109.2 ps at
sign-off), and the cluster's paths to ``u_lane_3/page_in[75]`` and
``u_lane_7/page_in[75]``, which go from the port buffer straight to the lane
pin, have nothing to repair. The global-route repair took setup from
-88.7 ps (TNS -0.511 ns, 22 endpoints) to -88.7 ps (TNS -0.177 ns, the two
``page_in[75]`` pins; the next endpoint, ``u_collector/bank_owner[19]``, at
+0.02 ps) and hold from -4.2 ps to +8.0 ps with 55 hold buffers; the
shift-mode session took hold from -6.2 to +8.0 ps with one.

The stock global route needed extra iterations against overflow, all in
one column of gcells on the spine's centre line (x 185.25 to 185.82 um),
at y 116 to 117 um, beside the core reset's registers and the root buffer
of ``clk_local_0``, and at y 352 to 353 um, among the collector's logic and
the tree stage's clock delay buffers: capacity 16, usage 99. The stage
ended with no overflow in its final report. Whether E14 had the same hot
spots was not recorded.

The detailed route took 140 minutes, against 55 in E14, in five
iterations: 12,767 violations after the first (38 minutes), 1,599 after the
second (53 minutes), 971 after the third (32 minutes), 16 after the fourth
(15 minutes) and none after the fifth. For most of the first three it ran
on about four of its eight threads.

The repair stage's one round read -78.0 ps setup (TNS -1.86 ns) and
-2.0 ps hold on the extracted route, with 69 pins over the stage's 304 ps
slew limit (worst 393.3 ps). It found no hold cell to swap and no hold
buffer to take out, and added one buffer at a slow driver; before its route
it read -78.0 ps setup (TNS -0.154 ns, the two ``page_in[75]`` pins of the
lane's miss), +8.0 ps hold and 2 pins over the limit (305.1 ps), with 306
nets to route again. Its first route session's first iteration ended with
3,298 violations after about 40 minutes, and its second iteration had run
for more than 30 minutes when the build stopped.

Lines from the repair stage's round::

  ECO before repair
  worst slack max -78.04
  worst slack min -2.01
  ECO slew limit 304 ps on the design: worst slew 393.3 ps against 304.0 ps, slack -89.3 ps, 69 pins over
  ECO after repair, before route
  worst slack max -78.04
  worst slack min 8.04
  ECO slew limit 304 ps on the design: worst slew 305.1 ps against 304.0 ps, slack -1.1 ps, 2 pins over
  ECO: 32542 cells held, 306 nets to route again

Not done
--------

* The repair stage's route stopped with the build and was not run again:
  the lane's repair stage changed after run 33 (run record *Lane run 34*),
  so the lane's views, and with them every stage of the cluster, will
  change. The final stage, sign-off and the own checks on two levels (flat
  timing with the spine-register reference, IR sum, latency, SLVT share,
  outline, scan shift and four-state reset of the cluster) were not
  reached on E15.
