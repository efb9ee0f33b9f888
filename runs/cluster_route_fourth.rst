Cluster runs E10a and E10: repair on the routed cluster and a finer mesh
========================================================================

Cluster run E9, the release's, missed its drop limit and its setup and hold
at sign-off although its global route had met them. Its sign-off reports and
routed database were traced for each miss, and the fixes went into trial
E10a, built to its global route on lane run 25's final views (8 threads for
the lane, 4 for the trial), and then into run E10 on the views of lane run
26 (commit cae3fc9, 8 threads).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - E9 sign-off miss
     - Cause found
     - Fix
   * - IR drop 4.78% (VDD) and 3.70% (VSS), against 2.0%
     - The drop analysis gives every lane supply pin one node at the pin's middle and draws the lane's
       current there. About 29 of the 33.5 mV lay along the lanes' M5 straps between the nearest Pad-fed
       M8 strap and the lanes' mid-height, 3.4 mV in the via stack and under 1 mV in M8 and M9. With nine
       mesh pitches to a lane pitch, the Pad straps (every second strap of a rail) met alternate lanes at
       different heights, so half the lanes had an unfed strap nearest their middle. The grid itself has
       a stack at each of the 640 VDD and 720 VSS crossings of every lane, none missing.
     - Mesh pitch 13.440 um, eighteen to a lane pitch, offset 15.586 um: a Pad-fed strap of each rail
       lies 3.36 um from every lane's mid-height (commit cae3fc9). The chip's Pad straps are 26.88 um
       apart in each rail.
   * - Setup -51.4 ps, ``u_distributor/pin_column[5]`` to ``steer_valid[2]``, 195 endpoints
     - The launch and capture registers hang on different rows' trees (138 ps of skew on the path). At
       the global route the path met by 30.5 ps; routed, the launch clock came 34 ps later and the data
       51 ps slower (an OR4x1 output net extracts 30% more capacitance than the estimate), and the
       cluster ran no repair after detailed routing.
     - The lane's repair stage on the routed database runs on the cluster too (commit 1f25f83).
   * - Hold -4.4 ps at FF, reset tree to the pair 3 station
     - Again two rows' trees: routed, the branch to row 1 slowed 16 ps more than that to row 2, from
       +37.9 ps at the global route.
     - As above.
   * - Shift-mode hold -4.5 ps at ``scan_in[17]``
     - The flow times the functional constraints only. In shift every port counts from the mean arrival
       of all registers, which the core tree sets before the ring tree.
     - A session on the shift constraints repairs hold after the global route (``shift_hold.tcl``).
   * - Clock slew 69.2 ps at TT, station 0 ``control_out[6]``
     - The tree builder hung the register on a leaf buffer 95 um away, with a leaf of its tree 13.5 um
       away.
     - Clock pins over 50 um from their leaf move to the nearest leaf of their tree before the balance.
   * - 53 pins over the slew limit
     - None at the global route; the extracted spine wires are heavier, and nothing repaired them.
     - The repair stage on the routed database.

The diagnosis of the drop was made on E9's sign-off database and its current
and voltage files. The mesh change was first built with pdngen on a copy of
that database (no warning, and a stack at every crossing). Spread over the
lane's area rather than drawn at the pins' middle, the top's mesh drops about
13 mV (1.9%) at 26.88 um and about 1.8 mV at 13.44 um, at the 148 mA per lane
of E9's sign-off. Both are estimates from the layer resistance.

Trial E10a at its global route
------------------------------

E10a ran from synthesis on the flow files of commit 1f25f83 with the mesh
change, on lane run 25's final database and SPEF as the lane view
(``LANE_VIEW_ODB``). Its first placement check failed: with dont_touch now
reaching the ``test_mode`` buffer (commit 2beeceb, never built before), the
buffer's supplies stayed unconnected. Commit 73a52a1 connects them before
dont_touch is set, and the trial went on.

* Global route: no overflow with the denser mesh (9.42% of the resources
  used).
* The repair on the global route: setup -35.0 ps at SS, only at ``page_in``
  of the north lanes (``u_lane_3``, ``u_lane_7``), as in E9a; hold +8.0 ps.
* Shift-mode hold on the global route: -86.1 ps before the new session,
  +8.0 ps after it.
* One clock pin moved to a nearer leaf (a station 0 ``control_out``
  register, 14.7 um away); two registers have no leaf of their tree within
  50 um and stay.

Report lines
------------

From E10a::

  FAIL supplies: input_test_mode26163/VDD is unconnected
  Total         18501349       1742667            9.42%             0 /  0 /  0
  u_lane_3/page_in[121] (dict_lane)    1224.94 1259.93  -34.99 (VIOLATED)
  Shift hold before repair
  worst slack min -86.1
  Shift hold after repair
  worst slack min 8.0
  Clock sinks: 1 clock pins moved to a nearer leaf
