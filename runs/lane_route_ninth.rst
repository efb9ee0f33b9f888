Lane run 28: page bus budget, tree leaves, shift hold
=====================================================

Run 28 rebuilds the lane from synthesis at 8 threads. It is the first lane
built with the 580 ps ``page_in`` budget, the tree stage's leaf and
crossing changes of build 28a (run record *Lane build 28a*), the macro
straps moved clear of the register file's bar ends, hold repair in scan
shift after the global-route repair, and the repair stage's hold buffer
trim and open-net check.

Causes and fixes
----------------

* Cluster run E11 missed setup by 45.6 ps on the north lanes' ``page_in``.
  The lane's own sign-off of run 27 had the same paths at -14.3 ps against
  its 530 ps budget, with up to 64.1 ps of hold slack at FF on them: hold
  repair had put up to six buffers (310 ps at SS) on a path that needed
  one. The budget is now 580 ps (*Maxixe-DICT budgets*, section Page bus).
  The tree stage's repair times on placement parasitics, which underrate
  the page bus wires, so it now leaves ``page_in`` hold to the repair after
  global routing. The repair stage on the routed lane takes out hold
  buffers where setup misses and hold allows (``hold_buffers_remove``).
* Lane run 27 missed shift-mode hold by 1.9 ps on the crossing's request
  toggle, and no stage of the lane timed shift mode. The cluster's
  shift-mode hold session now runs after the lane's global-route repair too.
* The macro straps over the east column ended over the register file's M4
  supply bars, which gave the cluster's DRC its M4.W.3 markers. Each
  column's strap pattern now moves by whole tracks until no strap ends over
  a bar (the east column from 122.256 to 122.016 um).
* Open nets are now found inside the repair stage's route sessions, by
  extraction after the route, and routed again by the next session; the
  cluster's separate open-nets stage is gone. On lane run 27's final
  database, with a load added to one net and left unrouted, the check named
  that net (``u_front/u_input_queue/_5099_``) and nothing on the database
  as routed.

Global route
------------

The first three builds of the global-route stage stopped inside the timing
repair's incremental route::

  [WARNING GRT-0304] Fail to restore routing segments from guides for net
    u_back/u_merge/u_head_a/net6565. The following pins are not covered:
    u_back/u_merge/u_head_a/place6566/Y .
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (171, 312) usage=65535 limit=2500

The first also removed hold buffers inside that route, and a database edit
in its trim gave the same error. A trial with hold repair alone in the same
session completed, and one with setup repair in an incremental route of its
own stopped the same way. The stage now routes every net again after the
design-rule repair and before the timing repair, and completed: setup
-15.0 ps (TNS -140 ps), hold +3.0 ps, then shift hold from -4.5 to +8.0 ps
with 12 buffers. Design-rule repair left 202 lines of slew, capacitance and
fanout violators after that route, against 58 in run 27, which the repair
stage on the routed lane takes up.

Detailed route and repair stage
-------------------------------

The detailed route stopped at its 30th iteration with 1 violation. The
repair stage read -59.4 ps setup (TNS -18.2 ns) and -6.7 ps hold from the
extracted route. It swapped 5 hold cells for buffers, found no hold buffer
to take out, resized 124 cells, added 138 hold buffers, 5 delay cells
ahead of hold endpoints and 24 buffers at slow drivers, and routed 658 nets
again in one session with no violation. Extracted again, its own timing
read -81.0 ps setup (TNS -1.15 ns) and -3.5 ps hold.

Sign-off gave SIGNOFF FAIL with 25 checks passing. The clock checks pass,
and fail only because the pending row for them had not been removed.

==========================  ==========================  ==========================
Sign-off item               Run 27                      Run 28
==========================  ==========================  ==========================
setup at SS                 -22.5 ps, 73 endpoints      -47.8 ps, 237 endpoints
TNS at SS                   -0.43 ns                    -1.11 ns
hold (func, FF)             +3.2 ps                     -13.5 ps, 8 endpoints
hold (func, TT)             met                         -5.2 ps, 2 endpoints
hold (shift, FF)            -1.9 ps                     -3.5 ps, 1 endpoint
port register skew (SS)     53.8 ps, 67 registers       33.5 ps, none over
clock slew (TT)             114.3 ps, 27 pins           39.2 ps, none over
slew over 0.32 ns (SS)      none                        29 pins, up to 0.461 ns
router violations, DRC      0, clean                    0, clean
IR drop (estimate)          0.50%                       0.46%
==========================  ==========================  ==========================

Both timing misses of the page bus come from the window that the 580 ps
budget and the -50 ps minimum leave. The input budget counts from the
arrival of the lane's mean register, and with the derates the page
registers' clock arrives 53 ps before that reference for setup at SS and
39 ps after it for hold at FF. In the repair
stage, setup repair rebuilt the buffers on ``page_in[106]``, whose new
nets carry no extracted parasitics in that session, so hold there read
-23.8 ps. Hold repair could not add a buffer within setup, and five delay
cells went ahead of the register. Extracted again, the path has 66.7 ps
of hold slack at FF and misses setup by 47.8 ps. Other bits, such as
``page_in[3]`` (-13.5 ps at FF), were left short of hold. With delay cells
counted as hold buffers, ``hold_buffers_remove`` on the sign-off
parasitics takes three of the five out, and the worst setup path is then
the merge unit's (-15.7 ps); this was timed only, not built.

The 29 slew pins are the inputs of the SRAM clock buffers on one leaf of
the macro tree (``clknet_leaf_6_clk``, 13 loads over 84 by 145 um, 0.37 to
0.46 ns), twelve loads of one net in the lookup unit (0.44 to 0.45 ns) and
a few near the limit. The leaf is one ``BUFx12f`` driving 13 SRAM clock
buffers over about 550 um of wire. In run 27 it had 14 loads, 512 um of
wire and 81 fF of wire capacitance, and no pin of that lane was over
0.316 ns; in run 28 its wire carries 102 fF. The macro tree's
leaf therefore needs splitting near the SRAMs at the tree stage. The
lookup unit's net was not traced.

The macro straps give no M4.W.3 marker on the lane's GDS with or without
the SRAM pins drawn (``make sram-pin-pads``; run 27 gave 36 without them).

Report lines
------------

::

  ECO: 5 hold cells swapped for buffers on paths that miss setup
  ECO: 0 hold buffers taken out on paths that miss setup
  ECO: 5 delay cells ahead of hold endpoints, 0 taken out for setup
  ECO: 24 buffers at slow drivers
  ECO: 50252 cells held, 658 nets to route again
  ECO: detailed route left violations on 0 nets, in session 1 of 5
  worst slack max -81.03
  worst slack min -3.50
  FAIL  electrical   7 of 13 items passed
  fail slew/func/SS: 29 pins over; worst u_back/g_index_buffer[1].u_index_buffer/u_macro_clk_buffer/A 0.4609 ns
  port_skew/func/SS/clk: 0.033484 ns (at most 0.04715); 0 of 388 port registers over
  slew/func/TT: 39.173 ps (at most 60); 0 of 10060 pins over
  SIGNOFF FAIL dict_lane (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

Stage times at 8 threads: synthesis 1 minute, floorplan 1, placement 5,
tree 5, global route and its repairs 18, detailed route 55, repair stage
22 (one route session), final 3, views 2. Sign-off took about 10 minutes.

Not done
--------

The repair stage starts from the route stage's database each time it
runs, so running it again with the delay cells counted in the trim would
repeat this run: the five cells on ``page_in[106]`` do not exist until the
stage's own hold repair adds them. A second repair round on the repaired
and extracted database, which the flow does not have yet, is what would
reach them. The lane's merge loop still misses by about 16 ps.

A split of the SRAM clock leaf was tried on a copy of this build, at the
tree and global-route stages only, and is kept off the flow (branch
``s9-sram-clock``). The leaf's 12 SRAM clock buffers went into four groups,
each with its own buffer at the driver, sized to keep the group's arrival
within 4 ps. Their input slew fell from 0.209 to 0.460 ns to 0.111 to
0.152 ns with global-route parasitics. The load had also delayed the
merge unit's clock gate on the same leaf, so the merge unit's registers,
23 ps after the register mean in run 28, came back to 2.6 ps after it, and
the merge loop lost that much setup. The global-route repair of that build
then stopped with GRT-0116 (congestion) in its last incremental route,
which was not traced.
