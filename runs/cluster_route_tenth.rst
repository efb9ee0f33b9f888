Cluster run E16: views of lane run 35
=====================================

Run E16 is the cluster built from synthesis on the views of lane run 35, at
8 threads, in the same build folder as that lane, with the RTL of commit
58c447d and the flow of commit f007912 (``make cluster-gds``; later commits
change no stage input of either level). Its stages up to global route ran;
its detailed route was stopped in its second optimization iteration
(1,861 violations after the first), and it has no repair stage, final
database or sign-off.

Results by stage
----------------

Stage times: synthesis 75 s, floorplan 91 s, placement 497 s, scan 41 s,
placement checks 328 s, tree 251 s, global route with its repair 1,039 s
(the stamps' ``.seconds`` files).

The global route ends with no overflow (the stock route needed its extra
iterations, as in E15). Its repair, with global-route parasitics and the
lane's views, reads:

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
     -
   * - after it
     - -18.7
     - +8.0
     - TNS -0.037 ns; 52 hold buffers

The two setup misses after the repair are the lane's own, through its view:
``u_lane_3/page_in[37]`` and ``u_lane_7/page_in[37]`` (-18.7 ps), the
north lanes' page feed-through on the bit that lane run 35 misses by
33.4 ps; the next endpoint, ``u_collector/grant[0]``, has +0.38 ps. In E15
on the views of lane run 33 the same point read -88.7 ps, on bit 75. These
figures use global-route parasitics and are estimates.
