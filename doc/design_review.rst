=========================
Maxixe-DICT design review
=========================

The plan was reviewed before any design work, from the block implementation specification and the plan
alone, by working concrete cases through it and recomputing its budgets. The fixes of that review were then reviewed in the same way.
Cases DR-1 to DR-12 come from the first review and cases R2-1 to R2-5 from the second. Every fix below is in
the specification, the interface description and the RTL. The bench runs named below passed in the sign-off
command's bench check of both levels on the RTL of commit 63f5b14 (lane stripe_cycles 10,298, cluster
10,306). A run marked planned has not run yet.

The lane bench runs are basic, workload, collisions, stash, overflow, followups, back_to_back, credits, ring,
resets, ring_cut and random. The cluster bench runs are smoke, workload, one_lane, three_lanes, lane_after_idle, ring,
resets, page and credits.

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
       the row right after A. Passed.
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
       Passed, and seen to fail with the check removed. Lane bench workload at width 2 passed.
   * - DR-6
     - A lane's IR analysis fed from every M5 strap along its whole length shows about 0.02 mV. The real
       drop along lane M5 between the top's M8 feed points (6 mW on the 1,556 um\ :sup:`2` of a
       ``fakeram7_64x256``, 40 um strap pitch) is about 12.7 mV, 1.8%, and neither level's figure holds it.
     - serious
     - M8 straps at most 30 um apart over the lanes, with a via stack to every lane M5 strap that they
       cross. The lane's analysis takes its supply only at those points.
     - Lane sign-off IR run with those sources, and the project's script that adds the drops of both
       levels. Partly done: the top's mesh pitch is 26.16 um, nine to a lane pitch, so all eight lanes are
       fed at the same points, and the lane's sign-off sources are generated from the mesh settings and
       checked in CI. No IR run has been made yet.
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
     - Four-state reset simulation, and gate-level simulation from random and all-ones states. Planned.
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
       recomputed in the specification. The sign-off timing run has not been made.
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
