Lane placement: merge loop timing
=================================

These runs take the lane at ``NET_WIDTH`` = 2 through synthesis, floorplan
and placement at four threads. Slack is read from the placed database at SS
with ``scan_en`` held at 0, 5% derates (10% on the typical-only SRAM views),
30 ps of setup uncertainty and ideal clocks, so every figure is an estimate
until the clock tree is built.

Cause
-----

In the placed lane before the change, 1,173 endpoints failed, 1,128 of them
in the merge loop. The path starts at a head register, runs
through the 116-bit compare of the two heads, the take decision and a buffer
tree of about 500 loads, and ends on the slot select of the other head:

.. code-block:: text

   worst slack max -198.8
   tns max -153209.7
   Startpoint: u_back/u_merge/u_head_a/head[106]$_DFFE_PP_
   Endpoint: u_back/u_merge/u_head_b/slot[130]$_DFFE_PP_
       2   24.4   29.8   36.2  120.8 v u_back/u_merge/place7877/Y (BUFx6f_ASAP7_75t_L)
       4    8.7   96.2   54.2  651.4 ^ u_back/u_merge/_4006_/Y (OR4x1_ASAP7_75t_SL)
      30   29.7   98.2   72.4  974.2 v u_back/u_merge/u_head_b/place6423/Y (BUFx3_ASAP7_75t_L)
                              1075.5   data arrival time
                              -198.8   slack (VIOLATED)

A second group of 45 endpoints on the write data of ping-pong buffer A
(worst -129.4 ps) began at the sort network's row counter, whose write
strobe selected between sort and merge data at all 512 data pins.

Fix
---

The merge now registers the compare. In each cycle it compares the heads of
the next cycle for each outcome of this one (both heads kept, head A taken,
head B taken), using the entries at the front of the two queues, and stores
the matching result. The take decision then starts from a flop. A compare
that needs an entry still arriving from the buffer is marked invalid and is
repeated one cycle later, so each pass costs one more cycle. A head queue
fetches its next row when at most two entries would be left at the end of
the cycle, so a head taken in every cycle never waits. The buffer read
enable does not wait for the take: a read that the take does not confirm is
dropped.

The write and read data of the ping-pong buffers no longer pass a select
driven by late logic. Buffer A takes sort or merge data by a register of the
stripe state. The merge writes the last entry of a pair with an odd count
alone one cycle after it, from the low entry register, so its write data
come straight from registers. Each buffer macro's read data are selected by
its own read flag. The sort network lost the comparator of its last place,
which is never used, and its last row needs no row select.

Results
-------

==============================  ============  ============
Figure                          before        after
==============================  ============  ============
worst setup slack (ps)          -198.8        -325.9
total negative slack (ps)       -153,210      -57,161
failing endpoints               1,173         664
failing in the merge loop       1,128         0
merge compare register slack    -             +194.0
hold slack, FF (ps)             -13.9         -16.6
cells after synthesis           45,201        43,748
cells after placement           45,305        43,713
cell area (um2)                 7,174         7,077
stripe_cycles (lane bench)      10,298        10,305
==============================  ============  ============

The merge loop meets timing with margin, but the worst slack is now on the
sort network's insertion compare, which did not fail before. That path runs
from the input register of the back end through the 116-bit compare to the
select of every held entry, and the placement put its ends far apart:

.. code-block:: text

   Startpoint: u_back/insert_entry_q[63]$_DFF_P_
   Endpoint: u_back/u_sort_network/write_data[185]$_DFF_P_
       4   17.1  202.5  131.0  297.2 v u_back/_2605_/Y (INVx1_ASAP7_75t_L)
      13   25.5  119.4   52.2  745.7 v u_back/u_sort_network/_2526_/Y (NOR3x2_ASAP7_75t_SL)
      19   45.0  214.0  142.0 1036.9 v u_back/u_sort_network/place5885/Y (BUFx2_ASAP7_75t_L)
                              1192.8   data arrival time
                              -325.9   slack (VIOLATED)

The other failing groups are the landing of buffer read data into the head
queues (145 endpoints, worst -201.4 ps, from the buffer tree of each read
flag), the select of buffer A's write data (12, worst -226.9 ps), and the
rewrite's packed IDs and the front's stripe counters (38, worst -41.7 ps).
Each of them is a register-to-register path whose buffer tree or wire, not
its logic, takes most of the cycle.

Not checked
-----------

The figures come from placement with ideal clocks and the typical SRAM
views. No clock tree, routing or hold repair was run. The lane bench passed
all 11 runs at ``NET_WIDTH`` 2, 4 and 8 (stripe_cycles 10,305, 10,044 and
9,783). Gate-level simulation, equivalence and the four-state reset
simulation were not run on the new RTL.

On the new outline
------------------

The runs above used the first outline (136 by 204 um). On the outline for ``NET_WIDTH`` 2 (149.472 by
224.910 um), the same change was placed again as run 11 (``make lane-place NUM_CORES=8``), and it came out
far worse than the RTL before it, which gave -56.9 ps on that outline in run 10:

.. code-block:: text

   Cells:                   49442
   Buffers, inverters:      16702
   worst slack max -903.2
   tns max -2011914.9
   Startpoint: u_back/u_merge/pass_index[1]$_SDFFE_PP0P_
   Endpoint: u_back/u_merge/left[2]$_DFFE_PP_
                            1786.8   data arrival time
                            -903.2   slack (VIOLATED)

The new pass bookkeeping of the merge (from the pass index through the run length arithmetic into the
entry counters) became the worst path, and repair added about 6,900 buffers around it. The change was
therefore taken back, and run 12 placed the RTL of run 10 again at eight threads, with the same figures as
run 10 (-56.9 ps, 44,780 cells, 53.6%). The merge loop keeps its -56.9 ps miss, about 6% of the period,
against the target of about -47 ps. The registered compare remains the way to close it, with the pass
arithmetic registered a cycle ahead as well; that needs its own placement runs.
