Lane run 30: look-ahead merge compare
=====================================

Run 30 takes the lane through synthesis, floorplan and placement at four
threads with a merge unit that decides each take from a register. Run 30a
places the RTL of runs 28 and 29 with the same settings, as the baseline.
Runs 30b and 30c are the two steps between them, and run 30d is a further
step that was not kept. Slack is read from the placed database at SS with
``scan_en`` held at 0, ideal clocks, the flow's functional SDC and placement
parasitics, so every figure is an estimate until the clock tree is built.

Cause
-----

The merge loop has missed setup on every routed lane since run 9, and with
the repair stage in rounds it is the lane's worst path, at -17.0 ps in run
29 (run record *Lane run 29*). At placement it gives the lane's only failing
endpoints, 20 of them, all on head or slot registers of the merge heads. The
path starts at a head register, passes the 116-bit compare and the take
decision, and fans out to the slot select of both heads:

.. code-block:: text

   Startpoint: u_back/u_merge/u_head_a/head[103]$_DFFE_PP_
   Endpoint: u_back/u_merge/u_head_b/head[15]$_DFFE_PP_
        5   37.0  537.4 ^ u_back/u_merge/_4006_/Y (OR4x1_ASAP7_75t_SL)
       22   79.3  687.1 ^ u_back/u_merge/u_head_b/place6888/Y (BUFx5_ASAP7_75t_L)
                  894.1   data arrival time
                   -4.4   slack (VIOLATED)

The compare takes about 470 ps of the cycle and the take's buffer tree about
360 ps, so sizing and placement could not close it.

Change
------

Each head queue now also gives the entry that its first slot loads next,
once for a cycle without a take (``kept_head``) and once for a cycle with one
(``shifted_head``). The merge unit compares the next head pair for each
outcome of the current cycle (neither head taken, head A taken, head B taken)
and registers the result of the outcome that the take selects. The heads load
the same entries on the same gated clock, so from the first clock edge on the
register holds the compare of the two heads in every cycle. The take then
starts from a register, and the loop is the compare register, the take and
the slot select.

The fetch reads a row one cycle before it is needed. When a row lands on a
head that is empty, or that holds one entry and is taken in the same cycle,
the landed entry is the next head. While one head is taken in a row this
happens every other cycle. Its compare must therefore start from the buffer
read data, and no register can stand in front of it without changing the
read schedule. Run 30b registered the whole compare and missed by 5.3 ps on
that path, from the buffer source select through the landing mux and the
compare. Run 30c split the compare into four 29-bit parts, each giving a
less and an equal flag that are registered and combined after the register.
Synthesis still mapped each part's less-than to a carry chain, so the
compare register missed by 4.6 ps. Run 30 writes each part compare as a tree
of bit pairs (five levels), and the lane meets setup at placement. Run 30d
split the key into eight 15-bit parts to take one more level off the buffer
read path. Synthesis mapped the parts to carry chains again, the compare
register missed by 23.1 ps from the buffer source select, and the change was
taken back.

Results
-------

================================================  =======  =======  =======  =======  =======
Figure                                            30a      30b      30c      30       30d
================================================  =======  =======  =======  =======  =======
worst setup slack (ps)                            -4.4     -5.3     -4.6     3.4      -23.1
total negative slack (ps)                         -42.9    -5.3     -4.6     0.0      -42.1
failing setup endpoints                           20       1        1        0        5
merge loop, head or compare register to slots     -4.4     317.2    196.8    225.9    133.3
head registers to the compare register                     207.5    173.7    239.6    236.5
buffer read data to the compare register                   0.1      -2.7     3.4      3.8
buffer read data to the head queues               322.4    316.8    315.1    312.9    295.6
hold slack at FF (ps)                             -11.9    -13.0    -12.6    -12.6    -12.3
cells after synthesis                             45,201   46,407            46,523
cells after placement                             45,157   47,026   46,643   47,083   46,368
cell area (um2)                                   7,132.8  7,292.9  7,235.8  7,317.8  7,233.3
utilization                                       50.3 %   50.8 %   50.6 %   50.8 %   50.6 %
================================================  =======  =======  =======  =======  =======

Run 30a gives the same figures as the placement report of run 28 at eight
threads. The merge unit grew from 3,296 to 4,066 cells after synthesis and each
head queue from 4,311 to 4,399.

The new worst path in the merge unit is the buffer read data into the compare
register, which now carries the lane's worst slack:

.. code-block:: text

   Startpoint: u_back/g_buffer[1].u_buffer_b/u_macro
   Endpoint: u_back/u_merge/order[0]$_DFF_P_
        1  239.8  239.8 ^ u_back/g_buffer[1].u_buffer_b/u_macro/rd_out[113] (fakeram7_64x256)
        2   61.3  349.0 ^ u_back/_3840_/Y (AO21x1_ASAP7_75t_L)
        1   46.3  456.2 ^ u_back/u_merge/u_head_b/_3838_/Y (AO21x1_ASAP7_75t_SL)
        1   16.9  879.3 ^ u_back/u_merge/_4862_/Y (OAI21x1_ASAP7_75t_L)
                  879.4   data arrival time
                    3.4   slack (MET)

The tree stage clocks the SRAM pins ahead of the registers, which this path
gains and placement does not show. The loop itself keeps about 226 ps. The
239.8 ps of the read come from the kit's typical-only SRAM view with the 10%
derate, so this figure is an estimate, and the path is the one exception to
the rule that every macro output is registered before further logic
(*Maxixe-DICT specification*, section Clocking).

Function
--------

The ports of the merge unit behave as before in every cycle. Yosys
(``read_slang``, ``equiv_make``, ``equiv_simple``, ``equiv_induct``,
``equiv_status -assert``) proves this against the merge unit of runs 28 and 29 by
induction. Every signal of the same name in both versions is matched, which
covers every port, the registers that keep their names, and the old compare
``less`` against the new combined one. The proof holds once the two versions agree, which they do from
an all-zero start and after the first clock edge from any start in which
their common registers are equal. It was run twice: with the clock gate open,
and with the gate cell modelled as a latch and every register converted by
``clk2fflogic`` for any clock waveform. Both pass at ``NET_WIDTH`` 2, 4 and 8.
Two broken copies of run 30d's eight-part RTL fail both proofs: one that
registers the neither-taken compare after a take of head B, and one whose part
compare ORs the equal flags of a bit pair. Broken copies of the committed RTL
fail them too (*Maxixe-DICT design review*, section Merge look-ahead compare,
LM-9). A bounded check of a miter of the two versions with
``sat -tempinduct``, from an all-zero start with the gate open, found no
difference in the first 10 cycles. Its own induction step, which lacks the
matched registers, did not close, so it stands only as that bounded check.

The lane bench passes every run, with stripe_cycles 10,298 as before, and also
at ``NET_WIDTH`` 4 (10,038) and 8 (9,778). The first mutant run on the
look-ahead left a survivor in the part compare of the head-B outcome, which no
run reached. The new case ``merge_bits`` (input in tests/cases/) holds stripes
whose strings first differ at each bit of each byte and at each length bit,
and the back-to-back run merges it with a credit every other cycle, so that
the last pass stalls after each entry. With each of the 360 bit-pair nodes of
the part compares stuck in turn, the back-to-back run now fails for 349 of
them (every node of the two take outcomes and 109 of 120 of the neither-taken
outcome) against 49 before the case was added. The sign-off mutant run then
catches 28 of 30 mutants and 18 of 20 in control, with the same survivors as
in the sign-off of run 28. Coverage passes.

Not checked
-----------

No clock tree, routing, repair stage or sign-off run was made on the new RTL,
so the routed merge loop and the routed slack of the buffer read path are not
known. Gate-level simulation, the four-state reset simulation and the scan
shift simulation were not run on its netlist. Hold at FF is left to the later
stages, as in run 28. The proofs model the clock gate cell and take no unknown
values into account. Eleven bit-pair nodes of the neither-taken compare are
still not reached by any run, because that compare decides a take only after
a stall or at the start of a pass.
