Cluster run E17: views of lane run 36
=====================================

Run E17 is the cluster built from synthesis on the final views of lane run
36 (run record *Lane run 36*), at 8 threads, in the same build folder as
that lane, at commit 23550de (``make cluster-final``): the RTL of commit
58c447d and the flow of commit f007912, with the repair stage's round marks
of commit 23550de. Lane run 36 gives lane run 35's figures at every point
compared, and E17 gives E16's up to its global route.

Results by stage
----------------

Stage times in seconds: views 163, synthesis 45, floorplan 43, its check 17,
placement 300, scan 23, placement checks 239, tree 146, global route with
its repair 609.

Port buffering inserted 778 input and 568 output buffers, as in E14 to
E16. The tree stage hung two repeaters for far clock pins and lifted one of
them one level, and ended at -25.3 ps setup and +8.0 ps hold. The global
route ended with no overflow after the stock route's extra iterations, as
in E15 and E16. Its repair, with global-route parasitics and the lane's
views (estimates), reads as E16's did:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - before the global-route repair
     - -28.2
     - +0.7
     - TNS -0.225 ns
   * - after it
     - -18.7
     - +8.0
     - TNS -0.037 ns; 52 hold buffers

The setup misses after the repair are the lane's own, through its view, at
``page_in[37]`` of lanes 3 and 7 (run record *Cluster run E16*).

The detailed route took 4,737 s (79 minutes, peak 31.2 GB) in six
iterations after the first: 11,482 violations after the first, then 1,861
(E16: 1,861 when it was stopped), 979, 16, 4, 1 and none.

Repair stage
------------

Its one round, on the extracted route, read:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - before repair
     - -73.8
     - -6.1
     - TNS -1.93 ns; 68 pins over 304 ps, worst 397.4 ps
       (``u_distributor/place29003/A``)
   * - after repair, before route
     - -14.9
     - +8.0
     - TNS -0.029 ns; 1 pin over 304 ps, the output port
       ``scan_out[9]`` at 387.4 ps

The round found no hold cell to swap and no hold buffer to take out; it
inserted 24 design-rule buffers, 19 setup buffers and 48 hold buffers,
resized 44 cells (32 by threshold voltage) and added one slow-driver buffer,
and made 256 nets again for its route. Why the stage left the port
``scan_out[9]`` over the limit was not traced. Its route
session was running when this record was written, so the round's figures on
its own route, the final database, GDS, hand-off views, sign-off and the
two-level own checks are not in this record.

Lines from the round::

  ECO before repair
  worst slack max -73.81
  worst slack min -6.07
  tns max -1925.08
  ECO slew limit 304 ps on the design: worst slew 397.4 ps against 304.0 ps, slack -93.4 ps, 68 pins over
  ECO after repair, before route
  worst slack max -14.93
  worst slack min 8.04
  tns max -29.48
  ECO slew limit 304 ps on the design: worst slew 387.4 ps against 304.0 ps, slack -83.4 ps, 1 pins over
  ECO: 32700 cells held, 256 nets to route again
