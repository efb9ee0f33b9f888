Lane run 34: the repair stage with estimated wires
===================================================

Run 34 runs the lane's repair stage again on the routed and filled database
of lane run 33 (``5_3_fillcell.odb``; the stages before the repair stage
keep run 33's stamps), at 8 threads, with the flow of commit f638b7a
(commit b8876e8 changes only the round's check session). It was stopped in
the second session of its second round's detailed route, so it has no
final database, views or sign-off. Lane run 35 (run record *Lane run 35*)
runs the stage again with the causes below mended.

Why the stage changed
---------------------

Both functional rounds of run 33 printed EST-0027 ("no estimated
parasitics. Using wire load models."): the repair session read the
extracted parasitics and set no estimate source, and the kit's libraries
define no wire load model, so every net that the repair made or changed was
timed as no wire. On run 33's second-round database, the path from
``page_in[75]`` through the six delay cells to ``page_out[75]`` reads
-111.6 ps on its extraction and -67.6 ps on a placement estimate of every
net, with +55.9 ps of hold at FF on that estimate: timed with the estimate,
the hold repair would not have added the six cells.

The stage now sets the placement source after it reads the extraction
(``est::set_parasitics_src placement``), so that each resizer command
estimates the nets that it changes and the extraction stays on the rest. On
run 33's second-round database a buffer put in by ``insert_buffer`` 100 um
from its load reads 18.2 fF on its new net, where it read 0.5 fF with no
source set. A last session of each round (``flow/common/eco_check.tcl``)
reads the round's routed database and extraction with the round's
constraints, as sign-off and the repair session read them.

Trials on the way, each stopped by its own error:

* A full placement estimate read before the extraction stopped the first
  round's hold buffer trim with EST-0104 ("inconsistent parasitics
  state").
* With the source set alone and the repair inside the incremental global
  route as before, the first round's setup repair stopped with GRT-0703
  ("No segment was found in the routing that connects to the pin
  position"). The repair now runs outside it, and the incremental route is
  opened afterwards for the changed nets.
* The incremental route then knew only the nets that were there when it
  started: 124 nets that the repair had made got no guide, and the detailed
  route ended after 49 minutes with FLW-0040 (nets left unrouted). Each new
  net is now made again inside the incremental route with its pins and
  name, and the session stops with FLW-0060 when a net to be routed has no
  guide; run on that trial's database, the check named the 124 nets and
  failed.
* In the same trial the slow-driver buffers, which the flow makes through
  the database and which the resizer estimates only at its next command,
  came after hold repair, and the round's last report read hold at
  -68.4 ps where hold repair had ended at +2.3 ps. They now come before
  hold repair.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point (report)
     - Setup (ps)
     - Hold (ps)
     - Note
   * - routed and extracted, before the repair stage
     - -122.7
     - -5.5
     - as in run 33, 149 pins over 304 ps
   * - after the hold cell trim
     - -20.1
     - -5.5
     - 118 cells swapped, 5 hold buffers taken out
   * - after repair, before route
     - -61.1
     - +2.3
     - 24 buffers from design-rule repair, 28 slow-driver buffers, 65 hold
       buffers, 2 pins over 304 ps; 593 nets to route again
   * - on its own route (extracted, ``scan_en`` at 0)
     - -138.6
     - +2.4
     - TNS -0.288 ns; 16 pins over 304 ps (worst 520.2 ps) in the round's
       check session

The worst endpoint before the route was not read. The round's route ran in
five sessions: the first, second and fourth stopped with DRT-1231 on scan
enable pins of unchanged flops, the third left 4 violations on two nets
(``u_back/_1100_`` and ``u_back/_1110_``), and the fifth, the last, left 7
violations on the same two nets, shorts on M4 over the index buffer
``g_index_buffer[1]`` and to the supply rails. The round therefore does not
route clean.

On its route the worst setup paths are the page feed-through again:

* ``page_in[57]`` to ``page_out[57]``, -138.6 ps: two ``HB4xp67`` hold
  buffers of the round's hold repair (93.6 and 83.2 ps at SS), one on each
  side of the feed-through's ``BUFx12f``, and the round's slow-driver
  buffer ``eco_slew_r1_14`` (``BUFx6f``), which drives 47.0 fF to the
  register with 115.3 ps of wire delay and 344.7 ps of slew at its D pin.
* ``page_out[46]`` -41.8 ps, the sort network's ``hold[62]`` -14.6 ps and
  ``page_out[28]`` -12.5 ps, where the feed-through's ``BUFx12f`` alone
  drives 42.1 fF, 144.8 ps of wire delay and 434.3 ps of slew at the
  register.

With a placement estimate of every net on the same database, the two
paths read -104.6 ps and +89.7 ps: the estimate puts 33.8 fF on the net
from ``page_out[28]``'s ``BUFx12f`` to its register, where the extraction
has 42.1 fF and 144.8 ps of wire delay. The estimate that the repair now
uses for the nets that it changes therefore still underrates the
feed-through's long nets, by about 100 ps on that one; their routed layers
were not read.

These figures come from a timer session on the round's database and
extraction with the functional constraints read as sign-off reads them. The
round's own check session read the constraints without the sign-off mode,
so that ``scan_en`` was free and its paths led that report (-161.3 ps setup,
-36.9 ps hold on scan enable pins); the check sets the mode since commit
b8876e8.

Second round
------------

The second round's repair session reads the first round's extraction as
sign-off does, and its first report gives the same figures as the timer
session above (-138.64 ps setup, +2.41 ps hold, TNS -0.288 ns). It swapped
17 hold cells and took out 2 hold buffers, after which its report read
-1146.5 ps setup (not traced), and after the repair, before its route,
+0.35 ps setup and +2.41 ps hold, with 1 pin over 304 ps (the stash clock
gate, 520.2 ps) and 137 nets to route again. Its first route session
ended after 48 minutes with 4 violations, again on ``u_back/_1100_`` and
``u_back/_1110_``, which the round had not changed, and freed them for the
next session, which was running when this was written.

Lines from the two rounds::

  ECO after repair, before route            (round 1)
  worst slack max -61.13
  worst slack min 2.31
  ECO slew limit 304 ps on the design: worst slew 520.7 ps against 304.0 ps, slack -216.7 ps, 2 pins over
  ECO before repair                         (round 2)
  worst slack max -138.64
  worst slack min 2.41
  ECO after repair, before route            (round 2)
  worst slack max 0.35
  worst slack min 2.41
  ECO slew limit 304 ps on the design: worst slew 520.2 ps against 304.0 ps, slack -216.2 ps, 1 pins over

Causes found after the run
--------------------------

* Stale guides. The stage reconnected one pin of each changed net inside
  its incremental global route, so that the router would route it again.
  On the first round's routed database all 157 changed nets that existed
  before the repair still had the guides of their old routes, identical box
  for box to those of run 33's route. ``u_back/_1100_`` and ``_1110_`` had
  each taken a design-rule buffer (``wire15855``, ``wire15853``, BUFx6f)
  at x = 51.5 um, while their guides ran from x = 0.5 um up to y = 190 um
  and across the index buffer: the detailed route took the buffer's pin
  off its guides and left shorts there in every session. A guide check
  (``flow/common/eco_guides.tcl``, a pin more than one global-route cell
  from every guide of its net) names 33 of the 281 changed or new nets on
  that database, those two among them.
* The slow-driver buffer beside a strong driver. ``eco_slew_r1_14``
  stood beside the feed-through's ``BUFx12f`` (``wire3475``), so that a
  weaker cell drove the whole 225 um wire to the ``page_out[57]``
  register.
* The hold buffers on that path. Hold repair began at -68.4 ps at FF on
  ``page_out[57]``, where the report after the hold cell trim read hold no
  worse than -5.5 ps, and put in the two ``HB4xp67`` cells. Between the
  two, setup repair removed 8 buffers and the slow-driver buffers came in.
  Run 35's first round, with that buffer moved half way along the wire,
  begins its hold repair at the same -68.398 ps, so the slow-driver buffer
  is not what moved the path; which buffers setup repair removed was not
  read.

Not done
--------

* The second functional round and the shift round, the final stage, the
  views and sign-off: the run was stopped and run 35 replaces it.
