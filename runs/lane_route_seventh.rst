Lane run 26: the repair stage on the routed lane
=================================================

Run 26 keeps run 25's synthesis, placement and clock tree, and changes only
the repairs after them, to take the repair stage's loss at its cause. It was
built in the working build from run 25's tree database (stamps equal), 8
threads, at commit cae3fc9, whose lane stage files equal those of 1f25f83.

Causes
------

In run 25 the repair stage took setup from -43.8 ps on the extracted route
to -75.9 ps after its own route. Two causes were found on run 25's routed
database, read with its extracted parasitics before the stage's repair:

* The stage's OpenROAD session never applied the flow's list of cells not to
  use, so its design-rule repair put ``HB1xp67`` delay cells on routed nets
  as wire buffers. Commit ff17f37 applies the list in every repair script of
  the project's own and frees the delay cells for hold repair only.
* The page bus registers missed setup by up to 40.9 ps while their
  ``page_in`` paths kept 65 to 82 ps of hold slack at FF. Hold repair on the
  global route had padded each with an ``HB4xp67`` and four ``BUFx2``
  (about 350 ps at SS). The page registers' clock arrives 20 ps before the
  lane's mean at SS but 39 ps after it at FF, so the estimate held them
  short of hold that extraction does not show. Commit ac256b1 makes the
  repair stage swap the hold repair's delay cells for ``BUFx2`` on paths
  that miss setup, from the endpoint back, and undo a swap that leaves hold
  under the margin (``flow/common/hold_trim.tcl``).

Both were tried on run 25's routed database before the run, in the repair
session alone (without its route): 16 cells swapped, TNS -1,608 to
-1,307 ps, and the stock repair then estimated +5.5 ps.

Results
-------

Global route and its repair repeated run 25 (+0.5 ps setup, -12.4 ps hold
with global-route parasitics, no overflow). The detailed route ended at
iteration 30 with 7 violations (run 25: 4).

The repair stage read -38.7 ps setup and -2.4 ps hold from the extracted
route, swapped 17 hold cells (-38.5 ps), inserted 13 buffers on 25 nets for
slew, resized 56 cells for setup and added 165 hold buffers. Its first route
stopped with DRT-1231 at an untouched scan enable pin, whose net was freed
for the second, which ended with 2 violations. Extracted again: -25.9 ps
setup, +4.6 ps hold.

Sign-off at cae3fc9 gave SIGNOFF FAIL, 24 checks passed. The one failed
check was routing, the 2 violations left by the repair stage's route. With
a pending row naming them (commit ed1435e, no stage input changed), the run
gives SIGNOFF OPEN, 24 checks passed, open routing, slack, clocks,
electrical and record.

==========================  ==========================  ==========================
Sign-off item               Run 25                      Run 26
==========================  ==========================  ==========================
setup at SS                 -75.9 ps, 87 endpoints      -25.9 ps, 75 endpoints
TNS at SS                   -2.49 ns                    -0.49 ns
hold (func, FF)             +3.4 ps                     +4.6 ps
hold (shift, FF)            -2.2 ps                     -0.03 ps
port register skew (SS)     57.5 ps, 96 registers       52.6 ps, 51 registers
clock slew (TT)             111.7 ps, 30 pins           114.3 ps, 27 pins
slew over 0.32 ns (SS)      25 pins, worst 0.532 ns     12 pins, worst 0.360 ns
capacitance over limit      3 pins, 26.9 fF             none
router violations, DRC      0, clean                    2, clean
IR drop (estimate)          0.57% (VDD)                 0.50% [#]_
==========================  ==========================  ==========================

.. [#] On the power sources of the 13.44 um cluster mesh (commit cae3fc9), 1,360 points a rail.

The worst setup path is now the merge unit's compare loop
(``u_head_a/head[106]`` to ``live_a``). Of the five worst endpoints that
sign-off reports, four are in the merge unit and one is a ``page_out``
register; the split of the other 70 was not read. The clock items are the
tree's, which this run did not change.

Report lines
------------

::

  Route repair after
  worst slack max 0.5
  worst slack min -12.4
  [INFO DRT-0199]   Number of violations = 7.
  ECO before repair
  worst slack max -38.71
  worst slack min -2.42
  ECO: 17 hold cells swapped for buffers on paths that miss setup
  [INFO RSZ-0038] Inserted 13 buffers in 25 nets.
  [INFO RSZ-0051] Resized 56 instances: 9 up, 0 up match, 0 down, 47 VT
  [INFO RSZ-0032] Inserted 165 hold buffers.
  ECO: detailed route stopped at pins without access ({u_front/u_input_queue/g_entry\[9\].stored_key\[70\]$_DFF_P_/SE}); wires of 1 nets removed (net10107), ...
  ECO after repair
  worst slack max -25.85
  worst slack min 4.60
  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_back/g_index_buffer[1].u_index_buffer/u_macro and u_back/insert_entry_q[112] at 57.212 171.900 um
  SIGNOFF FAIL dict_lane (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical, record; ...
  SIGNOFF OPEN dict_lane (not signed off): 24 passed; open: routing, slack, clocks, electrical, record; ...

Stage times: global route and repair 10 minutes, detailed route 64, repair
stage 26, final 3, views 2.

Not done
--------

The repair stage's route does not yet act on violations that it leaves: the
nets at them could be freed and routed again in the next session, as for
DRT-1231. The repair stage still adds about 165 hold buffers, most of them
in rounds that do not move the last endpoint (``page_out[109]`` at -0.9 ps
in the trial). The clock tree's skew and slew were not touched. The lane's
own checks were not run on this run before the cluster's.
