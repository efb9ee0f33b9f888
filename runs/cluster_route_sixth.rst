Cluster run E12: views of lane run 28, trunk shapes and leafless trees
======================================================================

Run E12 was built from synthesis on the views of lane run 28, at 8 threads,
in the same build folder as that lane, at commits whose cluster stage stamps
equal those of c27f030. It is the first cluster run with the fixes traced
in run E11 (run record *Cluster run E11*, section on the traced misses): far
clock pins of trees without leaf buffers get leaves of their own, hold is
repaired to 8 ps and slew to 0.304 ns on the routed cluster, and the trunk's
wide segments are drawn as shapes after the detailed route. The repair
stage's route sessions find open nets themselves, so the separate open-nets
stage is gone.

Results by stage
----------------

The tree stage moved 6 clock pins to nearer leaves, gave 4 far pins new
leaves (two of them on ``ring_clk_local_0``, beside the ring reset
synchronizer and the ring root) and one repeater to a branch of 131.6 um.
The global-route repair ended at -17.5 ps setup (TNS -34.9 ps) and +8.0 ps
hold, with no overflow, and the shift-mode session took hold from -35.0 to
+8.0 ps. The detailed route ended with no violation, and 275 wide segments
of the 32 trunk nets were drawn as rectangles after it.

The repair stage read -69.2 ps setup (TNS -1.01 ns) and -8.5 ps hold from
the extracted route, found no hold cell or buffer to trim, resized 65
cells, added 60 hold buffers and one buffer at a slow driver, and routed
268 nets again in one session. That session began with 1,686 violations
on M2 to M5 and ended with none after four iterations (35 minutes). No net
was left open. Extracted again: -58.6 ps setup (TNS -0.19 ns), +8.0 ps hold.

Sign-off
--------

Sign-off gave SIGNOFF FAIL with 24 checks passing, failing only because
the pending rows of the clock and routing checks, whose misses E12 mends,
had not been removed. DRC passes with no M4.W.3 marker, since lane run 28's
straps end clear of the register file's bars, so the ``tool:`` row for the
cluster's DRC went too. IR drop is 1.78% on VDD and 1.58% on VSS
(estimates), and ``make ir-sum`` gives 2.24% with the lane's 0.46%.

==========================  ==========================  ==========================
Sign-off item               E11                         E12
==========================  ==========================  ==========================
setup at SS                 -45.6 ps, 189 endpoints     -58.6 ps, 8 endpoints
TNS at SS                   -4.37 ns                    -0.17 ns
``page_in`` setup at SS     -45.6 ps                    -23.3 ps
hold (all modes)            -0.3 ps at FF               met
clock slew (TT)             76.5 ps, 13 pins            met
port register skew          met                         met
slew over 0.32 ns (SS)      1 pin, 0.323 ns             1 pin, 0.338 ns
ports without a buffer      265                         73
routing check               1 M6 spacing violation      pass
DRC (judged markers)        14 M4.W.3                   none
LVS, parasitics, IR drop    pass                        pass
==========================  ==========================  ==========================

The worst setup path runs from station 0's ``control_out[2]`` to the
collector's ``bank_reserved[2]``, from row 0's tree to the spine's tree at
the banks, and passes a ``HB4xp67`` hold cell (``u_collector/hold33342``,
116 ps at SS) on a net that fans out to seven loads. The hold path that
needs it ends at ``bank_owner[30]``, which keeps 45.0 ps of hold slack at
FF through it, so a smaller delay cell there, or the cell moved onto that
branch alone, would give the setup path back most of the 116 ps. Note that
``hold_cells_trim`` checks hold only at the setup path's own endpoint when
it swaps such a cell, so it cannot be trusted with a cell on a shared net
as it stands; this was read from the sign-off parasitics after the run and
not tried. The report's other
failing paths end at lane 3's and lane 7's ``page_in[106]`` (-23.3 ps),
whose view carries the five delay cells that lane run 28's repair stage
put on that bit (run record *Lane run 28*), and at the collector's
``res_out_data[236]`` (-8.0 ps); the report does not list the remaining
three of the eight endpoints. The one slew pin is ``u_distributor/steer_data[906]``, which the
repair stage read at 0.338 ns against its 0.304 ns target and did not
mend; that was not traced.

Own checks
----------

On lane run 28 and E12, scan shift (2 lane chains and 18 cluster chains,
the longest 9,978 flops), four-state reset, latency (strings 4, results 3,
page bus 4 in each half), SLVT share (lane 14.9%, spine 10.8%, cluster
with lanes 14.6%), outline and channels (lane utilization 52.3%, channels
9.990 um) and the SRAM pin pads pass. Flat timing fails:

==========================  ==========================  ==========================
Flat timing                 E11 with lane run 27        E12 with lane run 28
==========================  ==========================  ==========================
setup at SS                 -70.2 ps (``page_in``)      -59.3 ps (collector)
TNS at SS                   -11.2 ns                    -8.62 ns
worst ``page_in`` path      -70.2 ps                    -47.1 ps, bit 106 only
hold at FF                  -0.9 ps                     -3.5 ps (lane scan input)
==========================  ==========================  ==========================

Across a lane edge, the next ``page_in`` path after bit 106 has +42.0 ps at
SS. The hold miss is the lanes' own shift-mode miss on the scan input of
``res_out_data[69]``, seen in every copy.

Report lines
------------

::

  Clock sinks: 6 clock pins moved to a nearer leaf, 4 new leaves
  Clock trunk: 275 wide segments of 32 nets drawn as rectangles
  ECO: 0 hold buffers taken out on paths that miss setup
  ECO: 31781 cells held, 268 nets to route again
  ECO: detailed route left violations on 0 nets, in session 1 of 5
  worst slack max -58.57
  worst slack min 8.02
  fail setup/func/SS: -0.058569 ns (at least 0), u_collector/g_station[0].u_station.control_out[2]$_SDFF_PP0_/QN
    to u_collector/bank_reserved[2]$_SDFF_PP0_/D; 8 of 14182 endpoints miss, by 0.1733 ns in all
  fail slew/func/SS: 1 pins over; worst u_distributor/steer_data[906]$_DFF_P_/D 0.3383 ns (at most 0.32)
  fail port_buffers: 73 ports meet logic with no buffer or pad between
  PASS  drc          3 of 3 items passed, 2695 s
  SIGNOFF FAIL dict_cluster (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical, levels, record

Stage times at 8 threads, in minutes: views 2, synthesis 1, floorplan and
its check 1, placement 5, scan 0.5, placement checks 3, tree 2, global
route and its repairs 9, detailed route 48, repair stage 35, final 6.
Sign-off took about 45 minutes, most of it in DRC.
