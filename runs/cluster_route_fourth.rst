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

Run E10
-------

E10 was built at commit cae3fc9 on the views of lane run 26, 8 threads:
synthesis to the tree 8 minutes, global route with its two repairs 8,
detailed route 46 (no violation), repair stage 32, final and GDS 6.

* Global route: no overflow. Its repair left -33.7 ps setup (``page_in`` of
  the north lanes) and +8.1 ps hold; the shift session took shift-mode hold
  from -72.4 to +8.1 ps. One clock pin moved to a nearer leaf
  (``u_core_reset.ready``, 7.5 um); station 3's ``control_out[0]`` had no
  leaf of its tree within 50 um and stayed.
* Repair stage: the extracted route read -32.2 ps setup and -31.7 ps hold.
  It inserted 10 buffers on 24 nets for slew, resized 42 cells, added 191
  hold buffers and 4 delay cells, and its route ended with no violation in
  one session. Extracted again: -35.8 ps setup, -0.9 ps hold.

Sign-off at cae3fc9 gave SIGNOFF FAIL with 23 checks passing. The one
failed check is ir, because the drop now meets the limit while E9's pending
row was still listed. With that row removed, a run of the ir and levels
checks alone (own output folder) passes ir and leaves levels open on the
lane, so the verdict is OPEN by reading; the full run was not repeated.

==========================  ==========================  ==========================
Sign-off item               E9 (release 1.0)            E10
==========================  ==========================  ==========================
setup at SS                 -51.4 ps, 195 endpoints     -39.6 ps, 173 endpoints
TNS at SS                   -3.07 ns                    -3.41 ns
hold (func, FF)             -4.4 ps                     met
hold (shift)                -4.5 ps (SS)                met
port register skew (SS)     met                         77.1 ps, 5 of 765
clock slew (TT)             69.2 ps, 1 pin              90.6 ps, 1 pin
slew over 0.32 ns (SS)      53 pins, worst 0.380 ns     15 pins, worst 0.360 ns
ports without a buffer      265                         265
IR drop (estimate)          4.78% VDD, 3.70% VSS        1.79% VDD, 1.57% VSS
router violations, DRC      0, 26 M4.W.3                0, 26 M4.W.3
==========================  ==========================  ==========================

The five worst setup endpoints that sign-off prints are ``page_in`` of lanes 3
and 7 (``page_in[167]`` to ``u_lane_3/page_in[35]`` the worst). A timing run
of the flow's constraints on the final database, with its SPEF, shows 23
endpoints: 16 ``page_in`` and 7 in the collector (``outstanding[23]`` at
-35.8 ps, ``grant_pointer[2]`` at -18.5 ps). The port skew is new: the
distributor's ``pin_column[4]`` is clocked 77 ps after the mean at SS.

Own checks at cae3fc9 on lane run 26 and E10: the IR sum passes (2.289%,
lane 0.498% plus cluster 1.790%), as do scan shift on all 20 chains, the
four-state reset of both levels, the latencies, the SLVT share and the
outline. Flat hold passes (+2.7 ps at FF). Flat setup fails at -137.2 ps
(TNS -11.2 ns): station 3's ``data_out[49]`` into lane 3's input queue. The
spine's ``BUFx2`` (``place21532``) drives 49 fF to the lane pin with 202 ps
of slew, and the lane's first hold delay cell there (``HB4xp67``) then takes
516 ps; the capture register sees the clock 154 ps before the launch. The
cluster's sign-off, which times the lane by its Liberty view, does not show
the path.

Report lines from E10::

  worst slack max -33.7
  worst slack min 8.1
  Shift hold before repair
  worst slack min -72.4
  ECO before repair
  worst slack max -32.17
  worst slack min -31.65
  [INFO RSZ-0032] Inserted 191 hold buffers.
  ECO after repair
  worst slack max -35.80
  worst slack min -0.89
  fail setup/func/SS: -0.039559 ns (at least 0), page_in[167] to u_lane_3/page_in[35]; 173 of 14182 endpoints miss, by 3.406 ns in all
  fail pending/*: nothing fails under the pending row dict_cluster:ir: remove the row
  Percentage drop  : 1.79 %
  SIGNOFF FAIL dict_cluster (not signed off): 23 passed; failed: ir; open: drc, slack, clocks, electrical, levels, record; ...
  PASS ir_sum: lane plus top 2.289 % (16.02 mV) on the worst rails, limit 3.0 % per rail
  FAIL setup slow: WNS -137.2 ps, TNS -11166.5 ps
      -137.2 ps  u_distributor/g_station[3].u_station.data_out[49]$_DFF_P_/QN -> u_lane_3/u_front/u_input_queue/input_data[49]$_DFF_P_/D
  PASS hold fast: WNS 2.7 ps, TNS 0.0 ps

Not done
--------

The north lanes' ``page_in`` budget and the flat setup across the string
inputs are the next causes to take: the spine's trees against the lanes'
on routed parasitics, and a lane whose port buffer stands ahead of its hold
cells (or a spine driver sized for the lane pin's load). The new port skew
and the clock slew on station 3 were not traced. The M4.W.3 markers were not
traced. The collector endpoints in the flow's timing run were not compared
with sign-off's list, which prints only five.
