=========================
Maxixe-DICT design review
=========================

The plan was reviewed before any design work by working concrete cases through it and recomputing its
budgets, and the fixes of that review were reviewed in the same way. Cases DR-1 to DR-12 come from the first
review and cases R2-1 to R2-5 from the second. Every fix below is in the *Maxixe-DICT specification*, the
*Maxixe-DICT interface* and the RTL. The bench runs named below passed in the sign-off command's bench check
of both levels on the RTL of commit 63f5b14 (lane stripe_cycles 10,298, cluster 10,306). A run that has not
been made is marked as such.

Later changes to the microarchitecture or the clock architecture are reviewed in the same way, each in a
section of its own after the table, by reading the change in full and working cases through it. Findings
that still need action are listed there as open items.

The lane bench tests are basic, collisions, stash and followups (one run), workload, overflow, back_to_back,
credits, ring, resets, ring_cut, random, ring_idles, ring_access_resets, and flag_lookups with
candidate_stalls (one run). The cluster bench runs are smoke, workload, one_lane, three_lanes, eight_lanes,
lane_after_idle, ring, resets, page, credits, ring_idles and ring_access_resets. Where a row names a test
added after commit 63f5b14, it says where that test passed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Output credits came from a shared pool with no request signal. After reset no lane has results, so
       none is granted. With a fixed split an idle lane strands its credits, and a lone lane gets 2 credits
       against its 7-cycle loop, which stretches the final pass to about 900 cycles and the stripe to about
       10,730. With three lanes streaming, a lane whose entries drained while the others were served is
       never granted again.
     - serious
     - Each lane drives ``res_out_request`` (level) and ``res_out_release`` (pulse). The collector grants
       only to requesting lanes, in round robin, at most 8 outstanding to one lane, and a lane returns the
       credits that it holds with an empty queue.
     - Cluster bench one_lane, three_lanes, lane_after_idle, credits and workload with
       ``FIGURE stripe_cycles``. Lane bench credits. All passed.
   * - DR-2
     - The table clear was tied to the merge passes. A short stripe (64 rows, 16 distinct strings, about
       175 cycles), a flagged stripe or an empty stripe ends before the clear. The next stripe then reads a
       bank that the clear writes in the same cycle, or matches a stale entry whose heap row holds the same
       string and takes an ID that it never allocated.
     - serious
     - The clear starts at every close word, and the next stripe's first lookup waits until it has
       finished.
     - Lane bench followups (a short, a flagged and an empty stripe, each followed at once by a stripe that
       repeats its strings) and back_to_back. Passed.
   * - DR-3
     - Two strings A and B with the same set, fingerprint and length, arriving as A, B, B, A. The second B
       matches two ways, only one candidate is confirmed, and B inserts again on every repeat until the
       stash fills.
     - serious
     - Every candidate is confirmed against the heap in turn, one heap read per cycle with a stall for each
       extra candidate. Stash entries hold their set index. Inserts in flight are forwarded on the whole
       116-bit key.
     - Lane bench collisions, with pairs built from the linearity of CRC-32C, as A, B, B, A and with B in
       the row right after A. Passed. The stall count: lane bench candidate_stalls and cluster bench
       one_lane time case ``candidate_rows`` (600 rows with two or three candidates, then a STASH_FULL flag)
       against its front end cycles by the pipeline rules plus the fixed depth; passed on the RTL of commit
       68afa36 (lane 1,641 cycles against 1,665, cluster 1,649 against 1,677).
   * - DR-4
     - ``rst_n`` alone in mid-traffic. The ring node cannot see that its core is in reset, so a ring read
       stalls the ring or completes into a freshly reset core. ``ring_rst_n`` alone flips a request toggle,
       and the core sees a false request and writes register 0.
     - serious
     - Each lane synchronizes each reset into the other domain, holds both sides of its crossing in reset
       while either is asserted, and answers an access to a core in reset at once with the core-in-reset
       bit. The minimum reset lengths include the other domain's synchronizer.
     - Cluster bench ring and resets (a ring read during ``rst_n``, ``ring_rst_n`` alone after an odd
       number of accesses, both resets at their minimum length from a random state, an access in the first
       cycle after each). Lane bench ring and resets. Passed.
   * - DR-5
     - ``NET_WIDTH`` = 5 with 256 distinct strings gives 52 runs, and the even ones hold 26 x 5 = 130
       entries against the 128 of bank 0. Widths 3, 6 and 7 overflow too, and odd widths share rows that
       the macro cannot write by halves. The cell-count rule could choose such a width.
     - serious
     - ``NET_WIDTH`` takes only 2, 4 and 8, checked at elaboration, and the cell-count rule chooses among
       them.
     - ``scripts/check_net_width.sh``: widths 3, 5 and 6 must fail to elaborate, 2, 4 and 8 must pass.
       Passed. A run with the check removed failed. Lane bench workload at width 2 passed.
   * - DR-6
     - A lane's IR analysis fed from every M5 strap along its whole length shows about 0.02 mV. The real
       drop along lane M5 between the top's M8 feed points (6 mW on the 1,556 um\ :sup:`2` of a
       ``fakeram7_64x256``, 40 um strap pitch) is about 12.7 mV, 1.8%, and neither level's figure holds it.
     - serious
     - M8 straps at most 30 um apart over the lanes, with a via stack to every lane M5 strap that they
       cross. The lane's analysis takes its supply only at those points.
     - Lane sign-off IR run with those sources, and the project's script that adds the drops of both
       levels. Partly done. The mesh pitch is 26.880 um, nine to a lane pitch, so all eight lanes are fed
       at the same points, and the lane's sign-off sources are generated from the mesh settings and checked
       in CI. On the earlier outline, lane run 20's sign-off IR run reads 5.66% against the lane's 1%
       (open), and its sum with cluster run C11 reads 10.69% against 3% (failed).
   * - DR-7
     - The sort key was bits 115:0 of the word, which puts the length above byte 0, so "b" sorts before
       "aa".
     - moderate
     - The key is the bytes followed by the length, with the bytes beyond the length forced to zero.
     - Lane bench basic (strings of different lengths sharing a prefix, strings with zero bytes inside)
       and random. Passed.
   * - DR-8
     - The spine left reset 2 to 3 cycles before the lanes, so its first collector grants and ring bytes
       reached lanes still in reset and were lost. The pins could take ``res_out_credit`` a cycle before
       the collector left reset.
     - moderate
     - The spine's senders take their reset from the deepest tree stage. The specification gives the first
       cycle after release at which each port takes a transfer.
     - Cluster bench resets, with credits and ring bytes driven in that first cycle and one cycle earlier,
       at the minimum reset length. Passed.
   * - DR-9
     - A synchronous reset behind a clock gate whose enable register resets to 0. The gate stays closed
       during reset, the flop keeps its power-up value, and a spurious ``res_out_valid`` appears in the
       first cycle after reset.
     - moderate
     - The clock gate wrapper ORs the reset into the enable.
     - Four-state reset simulation (``make reset-x-lane``, ``make reset-x-cluster``) on the final netlist
       of cluster run C10 and the routed lane netlist of run 19. Passed. Gate-level simulation from random
       and all-ones states has not run.
   * - DR-10
     - At the fast corner a flop driving an SRAM input has about 29 ps from clock to output, against the
       macro's 50 ps hold and 10 ps of uncertainty. Each of the lane's about 1,650 SRAM input pins needs one
       to three hold buffers, which neither the cell estimate nor the outline counted.
     - moderate
     - SRAM clock pins are clocked about 50 ps early, the remaining hold buffers are counted, and the
       outline is recomputed at RTL freeze from the area after clock tree synthesis.
     - Lane hold at the fast corner in the sign-off timing run, and the cell count after clock tree
       synthesis in the run table. Partly done: in lane run 17 the 13 SRAM clock pins arrive 55 to 99 ps
       before the registers' mean, the lane has 55,223 cells after the tree, and the outline is
       recomputed in the specification. Lane run 20's sign-off reads -79.0 ps hold at FF, which is
       open.
   * - DR-11
     - ``NET_WIDTH`` = 2 has 127 run-pair starts over seven passes. At two cycles each to load both heads
       the stripe takes about 10,604 cycles.
     - moderate
     - The first rows of the next pair are read ahead, so a new pair costs no cycle.
     - ``FIGURE stripe_cycles`` of the lane bench workload at the chosen width, and a lane bench run at
       width 2 if 2 is chosen. Width 2 was chosen; the workload run passed at 10,298 cycles.
   * - DR-12
     - The top's own logic counts about 6,100 flops, 8,200 mux cells and 4,900 to 6,600 bus repeaters,
       about 20,000 cells as placed against the estimate of 15,000.
     - moderate
     - The plan states about 20,000 cells as placed, with the repeaters listed in the bus plan. The top's
       ceiling stays at twice the estimate.
     - Cell count of the top at first synthesis and after placement, in the run table. The first
       collector made the spine 58,837 cells as placed; the reworked one brought it to about 26,000
       (cluster runs C2 and later).
   * - R2-1
     - Two new strings of one set in flight at once both find the same way free, because neither insert
       has reached the table. The younger overwrites the older's entry, so the older string misses on its
       next row and takes a second ID.
     - serious
     - Inserts in flight forward their set index and chosen way, and an insert's choice of free way counts
       every older insert in flight to the same set. Stash entries are chosen the same way.
     - Lane bench collisions (case ``same_set``: A and B of one set, 20 other rows, then A again), stash
       and random. Passed.
   * - R2-2
     - The table clear ends about 256 cycles after a close word, while the back end still merges and
       rewrites the stripe for about 5,700 cycles. The next stripe's rows then overwrite index words that
       have not been rewritten, and its inserts enter ping-pong buffers that are being merged.
     - serious
     - The back end drives ``stripe_start_ok``, and a stripe's first lookup waits for it and for the clear,
       so a lane works on one stripe at a time. ``FIGURE stripe_cycles`` is measured with each stripe
       offered after the previous status word.
     - Lane bench back_to_back (two full stripes back to back) and followups. Cluster bench workload.
       Passed.
   * - R2-3
     - ``rst_n`` alone empties every lane's input queue, and each lane then grants its sixteen initial
       credits again, while the parser keeps the count that it held. Its count then exceeds the queue's
       space and words are lost. The writer's output credits are left inconsistent in the same way.
     - serious
     - ``core_ready`` is low while the spine's reset tree is asserted. While it is low the parser and the
       writer clear their counts and the cluster ignores ``str_in_valid`` and ``res_out_credit``. Both sides
       grant their initial credits after it rises.
     - Cluster bench credits and resets. Passed.
   * - R2-4
     - A core reset shorter than the path through the ``ring_clk`` synchronizer, the ring side's crossing
       reset register and the ``clk`` synchronizer back ends before the core side has seen the
       ring side in reset. In the gap a request toggle left at 1 looks like a new request.
     - serious
     - Each side of the crossing is held in reset from both domains, the core side until it sees the ring
       side leave reset. The specification derives each reset's minimum length from every stage that it
       must clear.
     - Lane bench resets and ring. Cluster bench resets, at the minimum lengths, alone and together, from a
       random state and in each cycle of a ring access. Passed.
   * - R2-5
     - With an 8-entry stash, a stripe of 256 distinct strings occasionally puts more than 8 strings beyond
       the four ways of their sets, so a legal stripe is refused with ``STASH_FULL``.
     - moderate
     - The stash has 24 entries.
     - The reference model's stash statistics, which measure the refusal rate over random full stripes.
       Over 100,000 random stripes of 256 distinct strings the 24-entry stash refused none, where an
       8-entry stash would have refused 6. Lane bench stash and overflow passed.

Collector grant rule
====================

Commit 7eb8ede lets lanes that hold a bank be granted while the first lane in round robin order waits for
one (*Maxixe-DICT specification*, section Result rate, and *Maxixe-DICT interface*, section Collector
grants among lanes). The collector's RTL was read in full after the change, with the change, both document
sections and the run record *Cluster result rate*.

The cluster bench passed its design and bench checks (``signoff run signoff/dict_cluster.toml --only
design,bench``), with 1,679 results per 1000 cycles in ``three_lanes``, 1,610 in ``eight_lanes`` and
``stripe_cycles`` 10,306. A scratch testbench outside the repository joined eight lane output queues to
the collector. It checked the order and count of each lane's results, one write per bank and cycle, and
every credit and entry returned at the end, and it counted the grants that passed each eligible lane. It
ran six traffic patterns (eight lanes at full rate, mixed rates, one slow lane, output credits withheld for
40 to 400 cycles at a time, random rates, three lanes) and twelve random seeds, on the collector before and
after the change. It failed on a copy in which the second grant's bank takes the first lane as owner
(results lost, 12 entries left reserved). The collector alone was synthesized before and after the change
with Yosys and ABC at 943 ps on the LVT slow-corner libraries and timed in OpenSTA with an ideal clock and
no wires. Coverage, mutants, gate-level simulation and the cluster flow were not run. Checks made outside
the repository are not kept.

.. list-table::
   :header-rows: 1
   :widths: 7 27 34 9 23

   * - Case
     - Case worked
     - Finding
     - Severity
     - What follows
   * - CG-1
     - Order within a lane that holds two banks, while passing grants refill its upper bank and its
       lower bank drains.
     - Entries leave in the order in which they were written, and a lane writes at most one result a
       cycle, so its order does not depend on the bank or entry that takes each result. Passing grants go
       only into banks that the lane owns, so each bank keeps a single writer. The scratch bench found no
       order error in 4,800 results of each run.
     - none
     - Cluster bench ``three_lanes`` and ``eight_lanes`` against the model. Passed.
   * - CG-2
     - Two passing grants in one cycle, a bank granted again in the cycle in which its last reservation
       arrives, and a waiting lane that owns the lowest reserved bank.
     - The two passing lanes differ, and each is granted into a bank that it owns and that has a free
       entry, so no bank takes two allocations. The owner is cleared only when no reservation is left.
       The lowest reserved bank is also its owner's lowest bank, which that lane's results and releases
       use first. Every scratch run ended with no credit outstanding and no entry reserved or written, so
       no result was lost or sent twice.
     - none
     - Cluster bench ``credits`` and ``eight_lanes``. Passed.
   * - CG-3
     - The bound of 135 grants that pass an eligible lane.
     - The derivation holds. A wait ends only when the first lane can be served, and that cycle grants it
       in order. The pointer moves only on grants in order and never past an eligible lane that was not
       granted, so at most seven lanes ahead get one grant each and at most eight waits come first. The
       wait counter stops at 8 and clears only when no lane waits, so a new first lane within one wait
       does not restart it. The scratch bench counted at most 59 grants (7 before the change). The bound
       is in grants: in cycles a wait lasts as long as the writer withholds credits (732 cycles in the
       scratch run with long credit gaps), as before the change. Nothing in the project checks the bound
       that the *Maxixe-DICT interface* gives, because the cluster bench cannot see grants.
     - moderate
     - Done. ``tb/dict_spine_collector_tb.sv`` joins eight lane output queues to the collector and counts,
       in the collector's cycle, the grants that pass each eligible lane. ``scripts/collector_bench.sh``
       (``make collector-bench``, CI step ``collector``) runs six traffic patterns in 11 runs, which pass
       with at most 59 grants against the limit of 135. Its run with ``+pass_limit=7`` must fail, and does
       (lane 0 passed over by 8 grants). The collector from before the grant rule change counts exactly 7.
   * - CG-4
     - The specification's statement that the lowest reserved bank drains within one credit loop and
       opens for the waiting lane.
     - The bank opens only when its reservations have arrived and one of its entries has also left at the
       pins. With output credits withheld it stays full, and the drained bank is no longer the lowest
       reserved one, so passing turns to the next bank.
     - minor
     - Done. The specification, section Result rate, now states when the lowest reserved bank opens, that
       it stays full while output credits are withheld and passing turns to the next reserved bank, and
       that the bound counts grants and not cycles.
   * - CG-5
     - Timing of the grant path at 943 ps, with the wait decision and a second round robin select between
       the first-lane select and the entry reservations.
     - Before the change the collector mapped to 10,280 cells with a worst register path of 923 ps (13
       cells, 2 ps of slack). After it, 10,452 cells and 1,353 ps (16 cells, -424 ps), on the grant
       path from ``grant_pointer`` to ``entry_reserved``. ABC leaves
       large fanouts unbuffered (one NOR2xp33 drives 56 loads for 402 ps), so both figures overstate a
       placed design, but the same mapping met the period before and misses it after. The passing select
       does not need the first-lane result, because ``passing`` factors out of ``passable``, so the added
       depth can be cut to a final select on ``waiting``.
     - serious
     - Done in RTL. The passing lanes are picked beside the lanes in order, and a first lane that cannot be
       served takes the passing grants' banks in its place, so the wait is decided in the same AND-OR as
       the first lane's own bank. A Yosys equivalence check (``equiv_make``, ``equiv_simple``,
       ``equiv_induct``) proved every register and output of the collector equal before and after the
       change. In the same quick synthesis the grant path from ``grant_pointer`` to ``entry_reserved`` is
       814 ps in 13 cells (was 1,353 ps in 16), and the collector maps to 10,584 cells (was 10,452). Its
       worst register path is now the result select from ``lane_bank`` to ``second_select``, 922 ps in 11
       cells, which the change did not touch and which mapped to 793 ps before. An unbuffered NAND2 with
       30 loads takes 246 ps of it. With the flow's ABC script (``abc_speed``), which buffers and sizes,
       the worst register path is 617 ps after and 651 ps before. Cluster bench, coverage and mutants
       passed. The collector has not been timed in the cluster flow at the slow corner yet.
   * - CG-6
     - Reset, alone and in mid-traffic.
     - ``wait_cycles`` is reset with the rest of the collector by ``reset[0]``. After reset every bank is
       free and unreserved, so no lane waits. The rule adds no other state.
     - none
     - Cluster bench ``resets``. Passed. A reset during a wait was not run on its own.
   * - CG-7
     - Progress of lanes outside the three upper banks with eight lanes streaming.
     - The lowest bank passes from one waiting lane to the next, usually after one grant, so those lanes
       advance slowly (one lane's dictionary took 528 to 1,377 cycles in ``eight_lanes``). No lane
       starves (CG-3), and the rate target is set for the cluster, not for a lane.
     - none
     - None.

Open items: none. The slow-corner timing of the collector in the next cluster flow run still has to
confirm CG-5.

Collector grant select
======================

Commit 9c867f3 picks the passing lanes beside the lanes in order and lets a first lane that cannot be
served take the passing grants' banks, so that the wait is decided in the same AND-OR as the first lane's
own bank. Commit 3114bd4 adds the bench of the collector alone (``tb/dict_spine_collector_tb.sv``,
``scripts/collector_bench.sh``), commit 4684547 rewords the *Maxixe-DICT specification*, section Result
rate, and commit b40d1af records the result under CG-3, CG-4 and CG-5 above. All four changes were read in
full, with the collector's RTL as it now stands, the specification, sections Spine and Result rate, and the
*Maxixe-DICT interface*, section Collector grants among lanes.

``make collector-bench`` passed 12 of 12 runs in 13 s, with at most 59 grants passing an eligible lane, and
its run with the limit at 7 failed as required. ``signoff run signoff/dict_cluster.toml --only
design,bench`` passed with the same figures as above. The equivalence check of the collector before and
after 9c867f3 was run again on the committed files, once as recorded and once with the gated entries written
as enabled flops. The quick synthesis was repeated for the committed collector, and the recorded netlists of
the other mappings were timed again with the clock uncertainty. Outside the repository, the collector bench
was run on altered copies of the collector and of the bench and on copies with probes of the wait logic, and
a SymbiYosys cover of the cap holding back a grant was stopped unfinished at 16 cycles after 6 minutes.
These checks are not kept. Coverage, mutants, gate-level simulation, the four-state reset simulation and the
cluster flow were not run, and a reset during a wait was not run on its own.

.. list-table::
   :header-rows: 1
   :widths: 7 27 34 9 23

   * - Case
     - Case worked
     - Finding
     - Severity
     - What follows
   * - GS-1
     - Grants, banks, owners and pointer before and after the change, with no lane eligible, a first lane
       that can be served with and without a second, a first lane that waits while passing is open and
       after the 8 cycles, and a wait with no lane ready to pass.
     - The old ``first_bank`` was already zero in every cycle without a first grant, so the new one, which
       is zero without a grant by construction, is the same net. The old ``second_bank`` carried the
       second lane's upper bank also when ``grant_second`` was 0, and only the new one is zero then. The
       owner and pointer updates pick the same lane in each case, because ``order_first`` equals the old
       ``grant_first & ~waiting`` and neither order term is set during a wait. The equivalence check on
       the committed files proved 11,362 of 11,362 ``$equiv`` cells.
     - none
     - None.
   * - GS-2
     - The two shortcuts of the proof: ``second_bank`` left out of the matching, and the clock gate cell
       modelled as a wire.
     - ``second_bank`` is a net, not a register, and every register and output is matched. Without the
       blacklist 20 cells stay unproven, the 4 bits of ``second_bank`` and the 16 of ``allocate_second``.
       The latter fail only because a matched net becomes a cut point that carries the old value into the
       new logic. With it left out, ``allocate_second``, ``bank_allocated``, ``entry_reserved`` and
       ``bank_owner`` are proven, so every use of the changed net is checked. The wire model cannot hide
       an enable change, because each entry's ``u_gate.enable`` net is matched by name. A copy with those
       enables tied to 0 leaves 16 cells unproven. With each gated entry written as a flop loaded on
       ``write_now | reset | scan_en`` in both designs, all 11,362 cells are proven again. A copy in which
       the second passing grant ignores the 8-cycle cap is rejected with 15 unproven cells. The proof
       holds from any pair of equal states, not only after reset, and covers Yosys's reading of the RTL.
     - none
     - None.
   * - GS-3
     - The bench's reconstruction of grants at the ports, for pair 0 and for pairs 1 to 3.
     - Pair 0 is seen by the collector in its own cycle and gets its credit one cycle after the grant.
       Pairs 1 to 3 are seen one cycle later and get their credits two cycles after the grant. The bench's
       history indices match both. Each grant is one bit of ``grant`` for one cycle and reaches one credit
       pulse, so no grant is lost or counted twice. The lane output queue never sends a result and a
       release in one cycle, because a send needs a queue that is not empty and a release an empty one,
       and the collector also counts such a cycle once, so the two outstanding counts agree. With the
       credits read one cycle late the bench reports 3 grants in one cycle, and with the requests read
       one cycle early it reports a grant to a lane whose request is 0, so a slip is caught.
     - none
     - None.
   * - GS-4
     - The run with the limit at 7, and whether any run depends on the 8-cycle cap or on the bank kept out
       during a wait.
     - The limit-7 run fails (lane 0, 8 grants, cycle 17). On the collector from before the grant rule all
       ten runs with eight lanes count exactly 7 and the limit-7 run passes, so the script tells the two
       rules apart. No run depends on the cap, though. With the cap removed, with ``PASS_CYCLES`` at 15
       and with the copy of GS-2, all 11 runs give the same figures. Without the kept-out bank they all
       pass too, at up to 80. In the 11 runs waits beyond 8 cycles occur only while output credits are
       scarce and every bank is full, so the cap never holds back a grant. Over 3,000 short random runs with
       output credits at 10 to 100% it held back a grant in 35 runs, for 1 to 3 cycles, and without the
       cap no run passed 65. With both removed, 10 of the 11 runs fail at 136 or 137, and a pointer that
       never moves fails all 11. The check therefore catches starvation, but not the loss of either
       mechanism alone.
     - minor
     - Open. Prove the bound of 135 on the collector with the lane output queues, or add a directed run
       that keeps the lowest reserved bank full while the other banks turn over and that fails without the
       cap. Otherwise state in the specification that the cap is a backstop that traffic seldom reaches.
   * - GS-5
     - The limit of 8 credits outstanding, which the bench checks with each grant.
     - In the bench a lane output queue is joined straight to the collector, so the loop is shorter than in
       the cluster. No lane has more than 6 credits outstanding, in the 11 runs, in 600 short random runs
       or with 1, 2, 3 or 8 lanes streaming. A copy of the collector that ignores the limit passes every
       run. The check of grants to eligible lanes therefore tests the request and not the limit.
     - minor
     - Closed in commit 572aa69: the bench's ``limit`` run delays lane 1's credits by two cycles, so that its
       loop is one cycle longer than 8 credits cover. The lane holds 8 credits with its request set in 250
       cycles, and the run fails if it never does. A copy of the collector that ignores the limit fails
       that run only.
   * - GS-6
     - The path figures: 1,353 ps to 814 ps on the grant path, and the result select at 922 ps, at 943 ps.
     - The quick synthesis of the committed collector repeats the recorded netlist exactly (10,584 cells).
       Its grant path from ``grant_pointer`` to ``entry_reserved`` is 814.4 ps in 13 cells, and its worst
       path reaches ``second_select`` at 921.8 ps. The timing script sets no clock uncertainty. With the
       specification's 30 ps the worst path has -26.2 ps of slack, where +3.8 ps is recorded, and the grant
       path has +81 ps. In the buffered mapping (``abc_speed``) the grant path to ``entry_reserved`` is
       651.1 ps before and 575.5 ps after, and the worst path 651.1 ps and 616.9 ps, with 277.5 ps of slack
       after. The 1,353 ps that made CG-5 serious belongs to the unbuffered mapping, and in a buffered one
       the change gains 75 ps. The result select, which the change did not touch, moved from 793 ps to
       922 ps between two unbuffered mappings, so those figures cannot decide a path to within about 130
       ps.
     - minor
     - Open. Quote the collector's paths from the buffered mapping with the 30 ps uncertainty, and confirm
       them at SS in the next cluster flow run, as CG-5 already requires.
   * - GS-7
     - The reworded specification, section Result rate, and the comment at the grant logic, against the
       RTL.
     - ``bank_open`` is ``bank_free & ~bank_reserved``, and ``drain_bank`` is the lowest bank with a
       reservation left, or none. The text on when the kept-out bank opens, on a full bank waiting for a
       result to leave, and on passing turning to the next reserved bank matches them. The behaviour
       that the text describes is the same before and after 9c867f3 (GS-1).
     - none
     - None.

Open items: GS-4 and GS-6 (GS-5 closed later, see above).

Cluster clock trunk
===================

Commits 358d82c and d7aac82 build a trunk up the spine for ``clk`` and one for ``ring_clk``, each from its
clock mux, with mirrored branches to one tap per lane row, and balance the spine's own trees to the lane
insertion. The settings and both hook scripts of the cluster's clock tree stage were read in full against
the *Maxixe-DICT specification*, sections Cluster clock trunk and Clock targets, and *Maxixe-DICT budgets*.
They were checked against the platform's technology LEF for M6 and M7, the flow's KLayout deck for ASAP7,
the sign-off command's list of rules that stock blocks break, the platform's global routing script, and the
hand-off views and sign-off figures of lane run 20. The flow was not run, and the figures below come from
those files and from arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 7 27 34 9 23

   * - Case
     - Case worked
     - Finding
     - Severity
     - What follows
   * - CT-1
     - The trunk at the new outline, with lane ``clk`` pins at 120.3, 362.2, 604.1 and 846.0 um and the
       rows' middle at 483.1 um.
     - The recursion gives four buffers to the root branch (481 um), two to each pair branch (242 um)
       and one to each row branch (121 um), plus the tap, so every lane pin is reached through the mux
       and eight ``BUFx16f`` over equal lengths, and no segment exceeds 125 um. The tap is placed at the
       mean x of the eight lane pins, which is the spine's centre line, so the east (R0) and west (MY)
       pins are 30 um either side. ``ring_clk`` gets the same shape, and the root of each trunk is the net
       on the lanes' pins, so it starts after its mux and ``scan_clk`` drives both trunks in shift mode.
       Each scan chain stays in one tree, so the two trunks' different insertion creates no shift path
       between them. The first buffers of both halves of a split are created on the same point and are
       only placed, not fixed, so detailed placement moves them apart by a few microns.
     - none
     - Lane pins at 502 to 507 ps at SS on the placement of cluster run C11, as recorded with the change.
   * - CT-2
     - The lane insertion that the spine's trees are balanced to.
     - The script takes the mean of ``min_clock_tree_path`` and ``max_clock_tree_path`` of the lane
       view, which is the midpoint between the earliest and the latest clock pin. The port budgets count
       from the mean arrival at the lane's registers. In lane run 20 the slow view gives 218.7 to 410.0 ps,
       a midpoint of 314.4 ps, while the lane's sign-off measures the mean at 331.4 ps at SS. The spine's
       registers would be balanced 17.0 ps early, beyond the 12 ps that the specification allows. At FF
       the midpoint is 215.3 ps against a mean of 202.1 ps. For ``ring_clk`` the error is 4.2 ps at SS. The
       specification also still quotes the views of run 19 (345 ps).
     - moderate
     - Closed in commit 1272dd0. Each lane view is written with the mean arrival at the lane's registers
       (``dict_lane_VIEW.insertion``, by the sign-off SDC's own measure), and the balance reads it. The
       specification states it. On lane run 22's tree the slow view gives 355.9 ps.
   * - CT-3
     - The margin that sets the balance and skew targets (12 ps and 10 ps against the 23 ps between 427 ps
       and the 450 ps output budget).
     - The 427 ps counts the route and setup only. The 5% early derate on the capture clock below the tap
       (about 331 ps of local tree and delay chain at SS) takes about 17 ps more, so the targets add up to
       about 39 ps against 23 ps. No path fails from it today, because the lane's outputs leave about
       120 ps after its clock against the 463 ps that the lane is allowed, and the top times the lane by
       its view. The derivation should still name the margin that limits.
     - minor
     - Open. Count the clock derates in the specification, section Clock targets.
   * - CT-4
     - Routing layers of the clock nets below the taps.
     - The platform's global routing script applies ``MIN_CLK_ROUTING_LAYER`` to every clock net
       (``set_routing_layers -clock``), so with M6 every register tree, delay chain and gated net below
       the taps is routed on M6 and M7, with a via stack down to each of the spine's clock pins (about
       6,100 flops). The specification places these trees on M2 to M5 and M2 to M7, the balance estimates
       them as M5, and the spine's south end already leaves global routing overflow.
     - moderate
     - Closed in the flow, not yet routed in detail. On the new outline, M6 as every clock net's lowest
       layer stopped global routing (GRT-0229, edge usage 65,258 against 3,400), and with M2 to M7 the
       router put the trunk on M3 at minimum width. Every clock net now keeps the platform's range, and
       ``trunk_guides.tcl`` moves the trunk's guides onto M6 and M7 after global routing, with guide
       stacks at each pin and bend. The specification states it.
   * - CT-5
     - Legality of the 0.16 um wires on M6 and M7 at 0.072 um spacing.
     - 0.16 um is in the layers' width table (0.032, 0.16, 0.288 and up) and is five times the minimum
       width, which the deck's M6.W.3 and M7.W.3 allow (even multiples are barred). 0.072 um is the
       technology LEF's spacing for wires over 0.033 um wide. The trunk runs in each layer's preferred
       direction (M7 along the spine, M6 across). A via narrower than the wide wire raises V5.M6.AUX.2
       and V6.M7.AUX.2, which the sign-off command counts among the rules that stock blocks break
       (cluster run C11 already has 18,320 V5.M6.AUX.2 markers).
     - none
     - DRC of the first routed cluster with the trunk. Not run yet.
   * - CT-6
     - The insertion target of about 300 ps to the lane pins and 650 ps at the spine's registers, and its
       hold cost.
     - The only figures are 504 ps and 850 ps with every clock wire estimated as M5. A 0.16 um M7 wire has
       about 2.5 ohm/um against the platform's 19.3 ohm/um for M5, so the routed trunk will be faster,
       but eight buffer stages and the mux remain, and the target is not shown. With 5% derates each of
       the 518 ``clk`` inputs (strings and output credits) sees about a tenth of the registers' insertion
       in its hold check, so every 100 ps of trunk costs about 10 ps of hold at each input.
     - moderate
     - Open. Measure the trunk and the spine's mean with extracted parasitics after the first route. If
       it is well over 300 ps, lengthen the segments on wide M7 to save stages.
   * - CT-7
     - The balance loop that adds delay buffers.
     - The loop measures each tree at the start of a pass and stops after four passes. Buffers added in
       the last pass are never measured, an overshoot is not undone, and nothing reports a tree left
       beyond the 12 ps.
     - minor
     - Closed in commits 1272dd0 and the next. A last pass only measures, each tree's error is printed,
       and a tree beyond ``CLOCK_BALANCE_TOLERANCE`` stops the stage. The first run with the check
       stopped on an overshoot of 12.2 ps against 12 ps, with a step of about 25 ps, so a later pass now
       takes back one buffer where a tree is more than half a step late, and the tolerance is half a
       step (13 ps).

Open items: CT-3 and CT-6.

South pair station and reset tree
=================================

Commit d39fd80 passes the south pair (lanes 0 and 4) through a collector station, as pairs 1 to 3 already
were, and moves the collector bench to the new timing. Commit 4bcbaeb puts ``keep`` on both register stages
of the reset tree, and states in the *Maxixe-DICT specification* that synthesis keeps the equal registers
apart. ``rtl/spine/dict_spine_collector.sv`` and ``rtl/spine/dict_spine_reset.sv`` were read in full, with
``rtl/spine/dict_spine_station.sv``, the lane output queue, the bench diff, the *Maxixe-DICT specification*,
sections Spine, Result rate and Reset path, and the *Maxixe-DICT interface*, sections Ready and Collector
grants among lanes. The setup report of cluster run E8's sign-off at SS was read for the paths named in
both commits. Commit 348d0c7, which landed during the review, rewrites the reset tree so that each register
is a block of its own with ``keep``, and it was read and checked as well (RT-2).

``scripts/collector_bench.sh`` passed 12 of 12 runs in 12 s, with at most 61 grants passing an eligible
lane, and its run with the limit at 7 failed as required. ``signoff run signoff/dict_cluster.toml --only
design,bench`` passed on this branch before and after 348d0c7 and, for comparison, on an export of the tree
before d39fd80. ``stripe_cycles`` is 10,306 in all three. The result rate fell from 1,679 to 1,633 per 1000
cycles in ``three_lanes`` (lanes 0, 3 and 6) and from 1,610 to 1,527 in ``eight_lanes``. A scratch
testbench outside the repository traced one result and a full-rate stream of single lanes through the
collector before and after d39fd80. The collector bench was also run on altered copies of the collector and
of the bench. The reset tree of d39fd80, 4bcbaeb and 348d0c7 was synthesized alone with Yosys
(``read_slang``, ``synth``), and again with the steps of the flow's synthesis script replayed by hand and
mapped to the LVT slow-corner library. The cluster netlist that the flow's synthesis wrote from 348d0c7 was
read for the reset tree's registers. These checks are not kept. ``make latency-cluster
SIM_CLUSTER_FROM=rtl`` stopped at compile (ST-1). Coverage, mutants, gate-level simulation, equivalence and
the cluster flow were not run.

.. list-table::
   :header-rows: 1
   :widths: 7 27 34 9 23

   * - Case
     - Case worked
     - Finding
     - Severity
     - What follows
   * - ST-1
     - One result from lane 0, from its output register to the ``res_out`` pins, with credits in hand and no
       other traffic.
     - Before the change the result reached the collector's entry at the next edge and the pins one edge
       later, 2 cycles in all. Now the station takes it at the first edge, the entry and the select at the
       second and the pin register at the third, so 3 cycles and 4 registers with the lane's own, the same
       as lanes 1 to 3. The scratch trace shows lane 0's output register at cycle 21 and the pins at 23
       before, and 23 and 26 after. The bound of 6 cycles holds.
     - minor
     - Open. The project's latency count on the RTL stops at compile in Icarus 13 on
       ``rtl/spine/dict_spine_distributor.sv`` line 55, which the change does not touch. Count the latency on
       the netlists of the next cluster run.
   * - ST-2
     - The credit loop of lane 0 against lane 1, each streaming alone at one result per cycle.
     - A grant decided in cycle t is registered at t+1, passes the station to the lane's pin at t+2, enters
       the lane's credit register at t+3 and its credit count at t+4. The lane's output register sends the
       result at t+5, and the station hands it to the collector at t+6, which counts it off for cycle t+7.
       The loop is 7 cycles, where it was 5 for pair 0, because both the credit and the result now pass a
       station. It grows by two cycles, not by one as the commit message says. Eight credits cover it. In the
       scratch run lane 0 sent 2,000 results in 2,000 cycles with at most 6 credits outstanding (4 before),
       the same as lane 1 before and after.
     - none
     - None. The specification's "7-cycle credit loop of the far pair" now holds for every pair (ST-6).
   * - ST-3
     - One result in lane 0's queue with no credit in hand, and the effect on the result rate.
     - The lane's request counts only credits in hand, and the station makes it one cycle older. The
       collector now grants lane 0 in five consecutive cycles for the one result and gets four back as
       releases, where it granted three before. Each extra grant holds an entry for about 7 cycles, as it
       already did for lanes 1 to 3. The rate figures fell accordingly (1,633 and 1,527 against 1,679 and
       1,610) but stay above the 1,400 that the specification requires.
     - minor
     - Open. The README's table of targets still gives 1.679 and 1.610. Record the new figures there.
   * - ST-4
     - The passing rule with lane 0 first in round robin, and the bank rules.
     - The change touches only the station loop, so every grant, bank, owner and count net of the collector
       is the same logic in the collector's cycle, and the bound of 135 grants and the single writer of
       each bank hold as in CG-2 and CG-3. Every lane now sees the same offsets, so the rules also hold at
       the lane pins. Before, pair 0 took its credits one cycle ahead of pairs granted in the same cycle,
       and the collector from before d39fd80 drives 3 credits at the lane pins in one cycle (lanes 4, 5 and
       6 at cycle 13 of ``full``), against the two per cycle that the *Maxixe-DICT interface* allows. In
       the runs in which lane 0 was the lane passed most, it was passed by at most 57 grants.
     - none
     - Collector bench, 12 of 12 runs.
   * - ST-5
     - The bench diff: requests, results and releases read three cycles before each credit at the pins, for
       all eight lanes.
     - The indices are right. A credit at the pins in cycle e-1 was decided in e-3 from the request at the
       pins in e-4, and the results and releases counted with it left the lanes in e-4. The new bench fails
       11 of 12 runs on the collector from before d39fd80, the old bench fails 11 of 12 on the new one, and a
       copy that takes the requests one cycle nearer to the credit fails 11 of 12. A copy that takes the
       results and releases one cycle nearer still passes 12 of 12, and so does a collector that ignores
       the limit of 8 credits, because no lane goes beyond 6 outstanding. The limit and the alignment of the
       result count stay untested, as in GS-5.
     - minor
     - Closed in commit 572aa69 with GS-5. A copy of the bench that counts the results and releases one cycle
       nearer to the credits, or one cycle further, fails the ``limit`` run only.
   * - ST-6
     - The timing reason, and the text that the change leaves behind.
     - In E8's sign-off setup report at SS, 143 collector endpoints miss from lanes 0 and 4 (98 from lane 0's
       ``res_out_request``, 44 from its ``res_out_valid``, 1 from lane 4's request), the worst -128.6 ps at
       ``bank_owner[22]``. The commit message says 138. The worst path spends 198 ps in three repeaters from
       the lane pin and 488 ps in the grant logic. With a station register in front, the grant logic has
       the whole cycle less the wire from the station. The station adds 270 flops. The specification still
       says "of the far pair" for the 7-cycle loop, and the *Maxixe-DICT budgets*, section Spine buses,
       still says that a station splits the route for pairs 1 to 3, which now holds only for strings.
     - minor
     - Open. Confirm the collector's setup at SS in the next cluster run, and reword both sentences.
   * - RT-1
     - Reset release at every lane, and ``core_ready``, edge by edge.
     - 4bcbaeb changes only the attribute, and 348d0c7 splits the same assignments into blocks, so
       simulation is unchanged. The pin is sampled high at edge 0, the synchronizer's output rises after
       edge 1, the first stage after edge 2, every lane's ``rst_n`` and the spine's resets after edge 3, and
       each lane's port register and ``core_ready`` after edge 4. That is the *Maxixe-DICT specification*,
       section First transfer after release, and ``core_ready`` rises in the cycle in which the lanes leave
       reset, as the *Maxixe-DICT interface*, section Ready, requires.
       Pair 0's new station takes ``reset[0]`` from the deepest stage like the other senders, so its first
       load is the reset grant register's 0.
     - none
     - Cluster bench ``resets``, before and after 348d0c7. Passed.
   * - RT-2
     - The number of flops that synthesis keeps in one reset tree, with and without ``keep``.
     - At 4bcbaeb, Yosys's ``synth`` and the flow's synthesis steps both give 6 flops, against 5 before it,
       where 19 are intended (2 in the synchronizer, 4 first stage, 8 lane and 4 spine registers, and
       ``core_ready``). ``wreduce`` collapses the equal bits inside each multi-bit register ("Removed top 7
       bits (of 8) from FF cell" for ``lane_reset_n``), which ``keep`` does not prevent, and the attribute
       only stops ``opt_merge`` from joining the lane register with the spine register. So one register
       still drove all eight lanes' ``rst_n`` (E8: -96.2 ps at ``u_lane_3`` and -93.4 ps at ``u_lane_7``),
       and the specification's statement that synthesis keeps the registers apart was wrong for that RTL.
     - serious
     - Closed in commit 348d0c7, which writes each register as its own block with ``keep`` in generate
       loops. Both synthesis runs then give 19 flops, and the flow's cluster netlist holds all 19 of
       ``u_core_reset``. The reset timing at the north lanes still has to be confirmed in the next cluster
       run.

Open items: ST-1, ST-3 and ST-6, and the reset timing at the north lanes (RT-2) in the next cluster run.
The README's rate figures (ST-3) and the two sentences of ST-6 were updated in commit edab6aa.

Merge look-ahead compare
========================

Commits 2045159, 6302125 and 90c80a0 change the merge unit (``rtl/lane/dict_lane_merge.sv`` and
``rtl/lane/dict_lane_merge_head.sv``) so that each take is decided from a register. Each head queue gives
the entry that its first slot loads next without a take (``kept_head``) and with one (``shifted_head``).
The compares of the next head pair for the three outcomes of a cycle (neither head, head A or head B taken)
are formed in four 29-bit parts, each a tree of bit pairs. The less and equal flags of the outcome that the
take selects are loaded into the 7-bit register ``order`` and combined into ``less`` after it. Commit
afac63c adds the case ``merge_bits`` and the bench's ``grant_gap``, and commits dfb4a8d and e417015 add the
run record *Lane run 30*, its rows in the runs table and the README's open item. All six commits were read
in full, with both files of the merge unit as they now stand, the clock gate wrapper, the lane bench,
``model/make_cases.py``, the *Maxixe-DICT specification*, sections Back end and Clocking, and the run
record *Lane mutants: first run*. The figures of *Lane run 30* were compared with the logs and reports of
its runs.

``signoff run signoff/dict_lane.toml --only design,bench,mutants,coverage`` passed on commit e417015. The
bench passed 12 of 12 runs with ``stripe_cycles`` 10,298, coverage reached 98.8% of lines and 98.3% of
branches, and the mutant check caught 28 of 30 and 18 of 20 in control logic. Its four survivors are the ones
that *Lane mutants: first run* explains (the table clear's constant, head B's ``ready``, the CRC stage's
input-ready and the rewrite's ``rows_left``). The lock check was not run from this tree. The six Yosys
induction proofs of the run record (clock gate open, and gate cell as a latch under ``clk2fflogic``, each at
``NET_WIDTH`` 2, 4 and 8) were run again on the committed RTL and pass. At width 2 they prove 5,290 ``$equiv``
cells with the gate open and 5,295 with the latch. The record's bounded check was run again (LM-9), and
``python3 model/make_cases.py --check`` reported no file that differs. The record's merge timing script was
run again on the placed database of run 30. Outside the repository, the lane bench was run on a copy of the
RTL that checks at every clock edge after the first reset edge that ``less`` equals the 116-bit compare of the
two heads, and counts the cases below. The proofs and the bench were also run on altered copies of the merge
unit. These checks are not kept. The routed lane (clock tree, routing, repair stage and sign-off timing),
gate-level simulation, the scan shift simulation, the four-state reset simulation and hold at FF after
placement were not run on the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 27 34 9 23

   * - Case
     - Case worked
     - Finding
     - Severity
     - What follows
   * - LM-1
     - The register ``order`` against the head slots after reset, after ``head_clear``, across cycles in
       which the merge unit's clock gate is closed, and the clocks of both.
     - ``order`` is expected to hold the compare of the two first slots in every cycle in which a take can
       use it, and it does. It has neither reset nor enable. On every edge of ``merge_clk`` it loads the
       part compares of the same ``kept_head`` or ``shifted_head`` entries that each first slot loads on
       that edge, selected by the same ``take_a`` and ``take_b`` that drive ``consume``. After any edge it
       is therefore the compare of the two first slots, whatever it held before. Reset opens the gate, so
       the first edge of a reset refreshes it. ``head_clear`` clears only ``count``, and in
       ``STATE_SETUP`` no row lands (``land`` holds the issue of ``STATE_DRAIN`` or ``STATE_IDLE``, which
       is 0) and ``go`` is 0, so the slots and ``order`` keep their values together. While the gate is
       closed neither loads. In the synthesized netlist of run 30, ``order`` and every register of both
       head queues take their clock from ``u_clock_gate.u_icg``. The scratch check found no cycle in
       which ``less`` differed from the compare of the heads, over 278,916 cycles of the 12 runs, of which
       31,801 had both heads live and ``go`` set, the ``resets`` run included. It fired in 11 of 12 runs
       on a copy in which a take of head B loads the neither-taken compare.
     - none
     - None.
   * - LM-2
     - A row landing on an empty head, a head with one entry taken in the cycle in which its next row
       lands, one head taken many cycles running, and the last entry of a run with ``live_a`` or
       ``live_b`` falling.
     - On an empty head ``count`` is 0 and ``go`` is 0, because the head is not ready. ``keep_next[0]`` is the
       row's first entry, so ``order`` is expected to compare it with the other head, and it loads
       ``order_neither`` from the read data. In the bench this happened only in the first cycle of a pass. On
       a head with one entry that is taken while a row of two lands, ``shift_next[0]`` is the row's first
       entry (index 0 equals ``count`` minus 1), slot 1 takes the second, ``count`` stays at 2, and
       ``order_after_a`` or ``order_after_b`` compares the landed entry, as expected. With one head taken
       every cycle its ``count`` alternates between 2 and 1, and the read data reach ``order`` every other
       cycle, as the run record says. The bench took one head up to 112 times running and met the take of a
       head's only entry in the cycle in which its next row landed 3,588 times. When ``remaining_a`` is 1 the
       take clears ``live_a``, and ``select_a`` then ignores ``less`` until the pair ends, while ``order``
       keeps following the slots, which already hold the next run's first entries from the read ahead. The
       pair's last take loads ``live_a``, ``live_b`` and the compare of the new heads on the same edge, so the
       first take of the next pair is decided on its own heads, as expected.
     - none
     - None.
   * - LM-3
     - A pass boundary with ``head_clear``, the final pass with ``space_ok`` low, and a stall with ``go``
       low while a row lands.
     - Every row of both banks has been issued before the last take of a pass, so no row lands in
       ``STATE_DRAIN`` or ``STATE_SETUP``. ``STATE_SETUP`` clears ``count``, ``STATE_PREPARE`` issues the
       first row of each bank, and both rows land on empty heads in the first cycle of ``STATE_RUN``,
       whose ``order`` compares the two read data entries. ``go`` waits for both heads, so the old pass's
       entries left in the slots never decide a take. In a stall no head is consumed and ``order`` loads
       ``order_neither``. A row that lands behind a head with entries does not change its first slot, so
       the compare stays that of the same heads, as expected. The bench had 387 stalled cycles with a
       landing, all on the final pass with ``space_ok`` low. The 11 bit-pair nodes of the neither-taken
       compare that, according to the run record, no run reaches lie on this path, and the proofs cover
       them.
     - none
     - None.
   * - LM-4
     - Equal keys on both heads, where the old strict ``less`` takes head B.
     - Every part gives less 0 and equal 1, and the three pad bits of each 32-bit tree are equal and never
       less, so ``less`` is 0 and head B is taken while both are live, as before. The bench cannot show a
       tie, because the merge only sees distinct keys. A copy in which a tie takes head A passes all 12
       runs, and both induction proofs reject it with one unproven ``$equiv`` cell.
     - none
     - None. The proofs hold the tie rule.
   * - LM-5
     - Unknown values and reset.
     - ``order``, the slots and ``less`` have no reset. In four-state logic the slots stay unknown
       until rows land and ``order`` follows them. ``less`` reaches only ``select_a``, ``take_a`` and
       ``take_b``, and ``go`` holds both takes at 0 until ``STATE_RUN`` with both live heads ready.
       ``read_enable``, ``write_enable``, ``out_valid``, ``source_b`` and ``done`` are held at 0 after reset
       by ``state``, ``out_go``, ``pass_index`` and ``done``, which reset. Before the first edge of a reset
       ``take_a`` can be unknown, and the RTL's ``if (take_a)`` then loads the neither-taken compare where a
       netlist multiplexer gives an unknown value. That lasts only until the first edge of the reset. This
       rests on reading the RTL.
     - none
     - Open. Run the four-state reset simulation on the new RTL with the next lane build.
   * - LM-6
     - The comments of both files against the RTL.
     - The comments at ``part_order``, at ``order`` and at the combine after it are true. The head queue's
       label "build both outcomes before the compare settles", kept from the old RTL, no longer is. The
       outcomes now feed the look-ahead compare, and the take's compare comes from ``order`` before they
       settle.
     - minor
     - Open. Reword the label to say that both outcomes feed the slots and the look-ahead compare.
   * - LM-7
     - The path from the buffer read data to ``order`` against the *Maxixe-DICT specification*, section
       Clocking.
     - The specification states that every macro output is registered before further logic, because an
       SRAM read takes an estimated 240 ps with derate from the kit's typical-only view. The look-ahead puts
       the bank select, the landing select, a five-level part compare and the outcome select between the
       ``fakeram7_64x256`` read data and ``order``. At placement this is the lane's worst path (+3.4 ps,
       of which the macro's clock to output is 239.8 ps), so the lane's setup figure now rests on the
       typical-only SRAM view. The run record calls its figures estimates only because no clock tree was
       built, and the README quotes +3.4 ps at placement without the SRAM caveat.
     - moderate
     - Open. State the exception and its budget in the specification, section Clocking, and mark the figure
       in *Lane run 30* and the README as resting on the typical-only SRAM view.
   * - LM-8
     - Setup of the new worst path and of the loop after the clock tree and routing.
     - At placement with ideal clocks the read data path has +3.4 ps and the loop from ``order`` to the
       slots 225.9 ps. Run 30a, which places the old RTL, has the old loop at -4.4 ps, where the routed
       runs 28 and 29 had it at -15.7 ps and -17.0 ps. The tree stage clocks the SRAM pins about 50 ps
       early, which may cover such a loss on the read data path, but no run shows it. The loop has ample
       margin.
     - minor
     - Open. Build the lane with this RTL through routing and sign-off. ``dict_lane:slack`` in
       signoff/pending keeps run 28's figures until then.
   * - LM-9
     - The proofs, their assumptions and the record's broken copies.
     - The induction matches ``less`` and every register that kept its name, and assumes that matched
       signals agree at its start. The RTL gives that from the first edge of ``merge_clk`` (LM-1), as the
       record says. The record's two broken copies are copies of run 30d's eight-part RTL (``KEY_PARTS``
       8), not of the committed one. Copies of the committed RTL in which a take of head B loads the
       neither-taken compare, a tie takes head A, or ``order`` loads only while ``go`` is set each leave
       one ``$equiv`` cell unproven in both proofs. A copy that clocks ``order`` from the ungated ``clk``
       passes the proof with the gate open and fails the one with the latch, so only the latter holds
       ``order`` to the slots' clock. The bounded check (``sat -tempinduct`` from an all-zero start, gate
       open) proved the base case for 10 cycles in 1,032 s and its induction step failed, as the record
       says.
     - minor
     - Open. Say in *Lane run 30* that its broken copies are of run 30d's RTL, or name copies of the
       committed RTL.
   * - LM-10
     - The figures of *Lane run 30* and of the runs table against the logs of runs 30a to 30d.
     - The placement reports and merge timing logs of the five runs give every figure of the record's table
       but one, and both path excerpts. Run 30's synthesis report gives 46,523 cells, 4,066 in the merge unit
       and 4,399 in each head queue. The build directory holds run 30's database, built again after run 30d,
       beside merge timing and failing endpoint logs that are still run 30d's (-23.1 ps). The merge timing
       script, run again on that database, gives run 30's figures exactly (+3.4 ps, the loop 225.9 ps, heads
       to ``order`` 239.6 ps, read data to the head queues 312.9 ps, no failing endpoint). Run 30b's 46,407
       cells after synthesis are in no kept log, and the record's statement that run 30a repeats run 28's
       placement was not checked. The note under the runs table gives the source of the slack columns for
       every run from 14 on except rows 30a to 30d, which are at placement with ideal clocks and ``scan_en``
       held at 0.
     - minor
     - Open. Add rows 30a to 30d to the note under the runs table.
   * - LM-11
     - The new case and the bench option.
     - ``merge_bits.in.hex`` and ``merge_bits.out.hex`` are in tests/cases/. Their header and the cases'
       README name ``model/make_cases.py``, whose ``case_merge_bits`` writes them. The README's row (1,683
       words, 1,464 results, 15 stripes) matches the files. ``grant_gap`` is set only around this case in
       ``back_to_back``, so the bench keeps its 12 runs.
     - none
     - None.

Open items: LM-5 to LM-10. No fault was found in the merge unit's RTL.

Commit 815f8a8 mends LM-6, LM-7, LM-9 and LM-10: the head queue's comment, the specification's rule on macro
outputs with the look-ahead compare as its exception, the run record's estimate and broken copies, and the
runs table's note. LM-5 (four-state reset simulation) and LM-8 (a routed figure) stay open until the lane is
built with the new merge unit.

Lane run 31 is that build. ``make reset-x-lane`` passes on its final netlist and on its synthesized
netlist (LM-5), and its sign-off misses setup at SS on three endpoints: the page feed-through (-13.8 ps), the merge
unit's ``out_last`` into a merge buffer (-10.2 ps, through the SRAM's typical-only view, an estimate)
and ``land_single[1]`` to ``order[0]`` (-4.7 ps), against -17.0 ps on 118 endpoints of the former
compare loop in run 29 (LM-8). LM-5 is closed by that run; LM-8 has its routed figure, which still
misses by 4.7 ps inside the merge unit (run record *Lane run 31*).
