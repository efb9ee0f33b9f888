=====================
Maxixe-DICT interface
=====================

``dict_cluster`` takes string words from the stripe parser in four 128-bit slots and returns results to the
stripe writer in two, and each of its eight ``dict_lane`` partitions takes and returns up to one 128-bit
word per cycle. Strings and results move as single-cycle transfers against credit pulses, and each lane
holds 16-bit registers that you reach over the register ring. The word formats, the ring packet format and
the reset lengths are in the *Maxixe-DICT specification*, sections Word formats, Ring and Resets.

Both levels follow the same rules. Every transfer is a single-cycle pulse or word, sampled at the rising edge
of the port's clock. Credit ports carry one credit per cycle in which they are 1. Control outputs become 0
a few cycles after a reset of their clock domain is asserted, as given below for each level, and are still
0 in the first cycle after the reset ends. No control output is unknown after reset. Data outputs are
meaningful only in a cycle in which their valid bit is 1. The first cycle in which each port takes a
transfer after a reset is given in the specification, section Resets.


Lane ports
==========

Every lane output is driven by a register, and every lane input goes to a register before any logic. So each
lane port is one end of a register-to-register path through the spine, and its share of the cycle is the
lane's partition budget.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, carrying ``scan_clk`` in shift mode
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, carrying ``scan_clk`` in shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous, from the spine's reset tree
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous, from the spine's reset tree
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable of the chains and test enable of the clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 2
     -
     - chain 0 on the ``clk`` tree, chain 1 on the ``ring_clk`` tree
   * - ``scan_out``
     - out
     - 2
     -
     - chain outputs, tied to 0 in the RTL
   * - ``str_in_valid``
     - in
     - 1
     - ``clk``
     - 1 when a word is offered, allowed only with a credit in hand
   * - ``str_in_data``
     - in
     - 128
     - ``clk``
     - input word
   * - ``str_in_credit``
     - out
     - 1
     - ``clk``
     - pulse, one credit for each input queue entry freed, and sixteen initial credits after the table clear
       that follows reset
   * - ``res_out_valid``
     - out
     - 1
     - ``clk``
     - 1 when a result is sent, only with a credit in hand
   * - ``res_out_data``
     - out
     - 128
     - ``clk``
     - result word
   * - ``res_out_kind``
     - out
     - 2
     - ``clk``
     - 0 dictionary entry, 1 packed IDs, 2 status, never 3
   * - ``res_out_last``
     - out
     - 1
     - ``clk``
     - 1 on the status word only
   * - ``res_out_request``
     - out
     - 1
     - ``clk``
     - level, 1 while the lane has more results queued than credits in hand
   * - ``res_out_release``
     - out
     - 1
     - ``clk``
     - pulse, returns one credit held while the output queue is empty
   * - ``res_out_credit``
     - in
     - 1
     - ``clk``
     - pulse, one output credit from the collector
   * - ``ring_in``
     - in
     - 9
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out``
     - out
     - 9
     - ``ring_clk``
     - ring bytes to the next node, 9'h000 when idle
   * - ``page_in``
     - in
     - 132
     - ``clk``
     - page bus from the north
   * - ``page_out``
     - out
     - 132
     - ``clk``
     - page bus to the south, ``page_in`` one cycle later

Strings in
----------

The sender keeps a credit count for the lane, starting at 0. Each ``str_in_credit`` pulse adds one, and each
word offered (``str_in_valid`` = 1) uses one. The lane takes every word offered, in order, and never drops
one. The first credits are the sixteen initial pulses, sent after the 256-cycle table clear that follows
reset, so the sender never holds more than 16 credits. A string word is one row, and a close word ends the
stripe.

The lane reads bits 115:0 and bit 119 of ``str_in_data``. In the cluster, bits 127:120 and the column field
(bits 118:116) of every lane's ``str_in_data`` are tied to 0, because the spine's registers do not carry them
beyond the steering.

Results out
-----------

The lane keeps a count of credits in hand. Each ``res_out_credit`` pulse adds one, each result sent uses one,
and each ``res_out_release`` pulse gives one back. The lane sends at most one result per cycle, only with a
credit in hand, and holds at most 8 credits. It raises ``res_out_request`` while its queued results outnumber
its credits. When its output queue is empty it returns every credit that it holds, one
``res_out_release`` pulse per cycle, so the number of credits outstanding at the collector is always the
grants minus the results minus the releases.

For each stripe the lane sends the results in the order given in the specification, section Result words,
ending with the status word, which alone has ``res_out_last`` = 1.

Page bus
--------

``page_out`` in cycle t + 1 equals ``page_in`` in cycle t, in every mode except shift and through either
reset. The register has no reset, so ``page_out`` is unknown until the first word has passed.

Ring
----

``ring_in`` is registered, and ``ring_out`` is driven from a register. The packet format, the node's
behaviour and the latency through a node are in the specification, section Ring. During ring reset
``ring_out`` is 9'h000.

Reset
-----

The lane registers each reset input once. A reset that is first low at the port in cycle m sets every
control output of its domain to 0 from cycle m + 2. A transfer offered before the lane takes transfers
again is dropped.


Cluster ports
=============

All cluster ports are at the south end of the spine, except ``page_in`` on the north edge, ``page_out``
on the south edge, and ``scan_in`` and ``scan_out`` of chains 4 to 7 and 12 to 15 (lanes 2, 3, 6 and 7)
at the north end of the spine. The budget is the part of the cycle used outside the cluster, for input and
output delays in functional mode. In shift mode every port has 30% of the ``scan_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 11 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 943 ps
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 4 ns
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 10 ns. Hold it low throughout functional operation, because the functional
       constraints set it to 0 and time no path from it.
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - none
     -
     - ring reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     -
     -
     - 1 selects ``scan_clk`` on both clock trees, changed only in reset with the clocks stopped
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - ``scan_clk``
     -
     - bits 2k and 2k+1 feed chains 0 and 1 of lane k, bit 16 the spine's core chain, bit 17 its ring
       chain
   * - ``scan_out``
     - out
     - 18
     - ``scan_clk``
     -
     - outputs of the same chains, tied to 0 in the RTL and joined to the chains by the flow
   * - ``core_ready``
     - out
     - 1
     - ``clk``
     - 380 ps
     - 1 when the cluster takes strings and output credits
   * - ``str_in_valid``
     - in
     - 4
     - ``clk``
     - 380 ps
     - bit s = 1 when slot s carries a word
   * - ``str_in_data``
     - in
     - 512
     - ``clk``
     - 380 ps
     - slot s in bits 128s+127:128s, the input word, whose column field selects the lane
   * - ``str_in_credit``
     - out
     - 8
     - ``clk``
     - 380 ps
     - bit k pulses once for each credit of lane k
   * - ``res_out_valid``
     - out
     - 2
     - ``clk``
     - 380 ps
     - bit s = 1 when slot s carries a result
   * - ``res_out_data``
     - out
     - 256
     - ``clk``
     - 380 ps
     - slot s in bits 128s+127:128s, the result word
   * - ``res_out_column``
     - out
     - 6
     - ``clk``
     - 380 ps
     - slot s in bits 3s+2:3s, the lane (column) of the result
   * - ``res_out_kind``
     - out
     - 4
     - ``clk``
     - 380 ps
     - slot s in bits 2s+1:2s, kind as at the lane port
   * - ``res_out_last``
     - out
     - 2
     - ``clk``
     - 380 ps
     - bit s = 1 on a status word
   * - ``res_out_credit``
     - in
     - 2
     - ``clk``
     - 380 ps
     - each bit pulses once for each output credit, so up to two credits per cycle
   * - ``page_in``
     - in
     - 264
     - ``clk``
     - 520 ps
     - page bus, north edge
   * - ``page_out``
     - out
     - 264
     - ``clk``
     - 470 ps
     - page bus, south edge
   * - ``ring_in``
     - in
     - 9
     - ``ring_clk``
     - 1.8 ns
     - ring bytes from the master
   * - ``ring_out``
     - out
     - 9
     - ``ring_clk``
     - 1.8 ns
     - ring bytes to the master, 9'h000 when idle

Ready
-----

``core_ready`` is a registered output, driven from the core reset tree. It rises in the same cycle as the
lanes leave core reset. While it is low, the cluster ignores ``str_in_valid`` and ``res_out_credit``, and
you must clear your credit counts for both ports and send nothing. From the first cycle in which it is
high, the cluster takes both. Grant your initial output credits after it rises. String credits follow
later, after each lane's table clear.

After ``rst_n`` falls, each control output is 0 after the ``clk`` edge given below, counting the first
rising edge that samples ``rst_n`` low as edge 1. Each is one edge later when the pin synchronizer loses a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outputs
     - 0 after edge
   * - ``core_ready``
     - 4
   * - ``str_in_credit``, ``res_out_valid``
     - 5
   * - ``res_out_kind``, ``res_out_last``, ``res_out_column``
     - 6

A credit pulse or a result can therefore still leave while ``core_ready`` is low. Such a credit pulse is
not counted. Such a result carries correct data, but it belongs to a stripe that the reset discards, and
you may drop it.

Strings in
----------

Each slot carries one input word, and the spine steers it to the lane named by its column field. Keep one
credit count per lane, starting at 0 when ``core_ready`` rises. Each pulse on ``str_in_credit[k]`` adds one to
lane k's count, and each word sent to column k uses one. One beat carries at most one word per column, and
the four slots may carry words for four different columns. The slot that a word uses has no meaning.
Without contention a word reaches its lane's input register within 6 cycles of the pins.

Results out
-----------

Each slot carries one result with its column, kind and last flag, and either slot may be valid alone. The
results of one lane leave in the lane's order, and when both slots carry results of one lane, slot 0 holds
the earlier one. Results of different lanes interleave in any order. Without contention a result reaches the
pins within 6 cycles of the lane's output register.

The cluster keeps a count of output credits. Each 1 on a bit of ``res_out_credit`` adds one, and each valid
slot uses one. You may grant two credits in one cycle. Keep at most 255 credits outstanding.

Page bus
--------

``page_out`` in cycle t + 4 equals ``page_in`` in cycle t. Bits 131:0 pass through the west lanes W3, W2, W1
and W0, and bits 263:132 through the east lanes E3, E2, E1 and E0, so both halves have the same 4-cycle
latency. The page bus has no reset, so it passes data through either reset, and ``page_out`` is unknown
until the first word has passed.

Ring
----

The ring master drives ``ring_in`` and reads ``ring_out`` on ``ring_clk``. A response leaves ``ring_out``
no earlier than the ring's latency from pin to pin after its request entered ``ring_in``, plus the time of
the access in the lane's core. The specification gives that latency in section Ring.

``ring_out`` is 9'h000 after the fifth rising edge of ``ring_clk`` that samples ``ring_rst_n`` low, or the
sixth when the pin synchronizer loses a cycle.


Ring registers
==============

Every lane has the same registers, in its ``clk`` domain. An address is 8 bits and a register 16 bits. A
write response returns the data written, whatever the address. The core reset sets every register to its
reset value, and the ring reset leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 9 15 14 11 51

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x4443
     - constant, writes ignored
   * - 0x01
     - ``STRIPES``
     - read, write clears
     - 0
     - stripes completed, counted when the status word is queued, modulo 65,536. Any write sets it to 0.
   * - 0x02
     - ``LAST_ROWS``
     - read
     - 0
     - bits 12:0 the row count of the last completed stripe, as in its status word
   * - 0x03
     - ``LAST_DISTINCT``
     - read
     - 0
     - bits 8:0 the distinct count of the last completed stripe
   * - 0x04
     - ``LAST_FLAGS``
     - read
     - 0
     - bits 2:0 the flags of the last completed stripe, bit 0 ``DISTINCT_OVERFLOW``, bit 1 ``STASH_FULL``,
       bit 2 ``ROWS_OVERFLOW``
   * - 0x05
     - ``SCRATCH``
     - read, write
     - 0
     - holds what was written
   * - 0x06
     - ``STATE``
     - read
     - 0x0001
     - bit 0 a stripe is open or the table clear runs, bit 1 from the stripe's close word until its status
       word is queued
   * - others
     -
     - read
     - 0
     - read 0, writes ignored

Unused bits read 0. ``STATE`` reads 0x0001 right after reset because the table clear runs for the first 256
cycles.


Where requests meet
===================

Each case below gives the outcome, or states that the order is free, wherever two requests can meet on one
address or resource. Cases R2-1 to R2-5 are those of the *Maxixe-DICT design review*.

Lookup against insert on one set
--------------------------------

A row can reach the table while an older row's insert to the same set is still in the pipeline. A younger row
with the same string takes the older insert's ID and inserts nothing. The older new string takes the first
free way, and a younger new string chooses its way with the older insert's way counted as taken. When the
set has no free way left, they take different stash entries in the same way (R2-1). A lookup never reads a
bank in the cycle in which an insert writes it, because each insert takes a bubble. The outcome is exactly
that of looking up the rows one at a time in row order: IDs in order of first appearance, and every
distinct string held once.

Table clear against a lookup
----------------------------

They never meet. After a reset the lane sends no credit until the clear has finished, so no word arrives
during it. After a close word the next stripe's first lookup waits until the clear has finished and the
back end has queued the previous stripe's status word (R2-2). Meanwhile the lane takes up to 16 words of
the next stripe into its input queue and then sends no credit. A stripe that repeats the strings of the
stripe before it gets IDs 0, 1, 2 and so on afresh, and never matches an entry left by it.

Two candidates for one heap read
--------------------------------

When several ways or stash entries match a row's set, fingerprint and length, the lane confirms them against
the heap one per cycle and stalls the front end one cycle for each candidate after the first. At most one
candidate confirms, because every string is held once. The order of the confirmations is free and does not
change the result. A confirmation read and an insert's heap write never share a cycle.

Collector grants among lanes
----------------------------

The collector grants output credits only to a lane whose ``res_out_request`` is 1 and which has fewer than 8
credits outstanding, at most two per cycle and at most one to any lane in a cycle. Its credits outstanding
plus the results in its buffer never exceed 16, and with the buffer full it grants nothing. Grants rotate,
and lanes that hold a bank may be granted while the first lane in order waits for one. A lane that stays
eligible is passed over by at most the number of grants to other lanes that the specification gives in
section Result rate. The order of results between lanes at the pins is free, and the order within one
lane is kept.

At a lane port, a credit and a release in the same cycle both count. A credit that reaches a lane whose
output queue is empty is returned by a release.

A ring access to a lane in reset
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - request reaches a lane whose core is in reset
     - answered at once with bit 5 set and data 0, nothing read or written
   * - request reaches a lane in the first ring cycles after its core reset, within the window given in the
       specification, section Resets
     - may be answered either way within that window. A normal answer was performed on registers holding
       their reset values.
   * - request in progress when the lane's core enters reset
     - answered normally if the core finished the access first, otherwise with bit 5 set and data 0. Never
       answered twice, and never with data from an access that was not performed.
   * - ``ring_rst_n`` during an access
     - the packet and the access are lost, with no response. A write that the core had performed stays.
   * - request in the first ring cycles after ``ring_rst_n`` alone
     - answered with bit 5 set and data 0 within the window given in the specification, section Resets,
       and performed normally after it
   * - request with a hop count of 8 or more
     - returns to the root unanswered, bit 7 clear and hop count reduced by 8

Ring register against the core
------------------------------

A write to ``STRIPES`` in the cycle in which a stripe completes clears the count and then counts that
stripe, so ``STRIPES`` reads 1. A read returns the value at the edge at which the core performs it. The
three ``LAST_`` registers change together when a stripe completes, so separate reads of them can straddle a
completion. Read ``STRIPES`` before and after them to detect that.

Two strings for one column in one beat
--------------------------------------

This breaks the protocol. The outcome is not specified and is not tested. Send the second string in a later
beat.

Credits at zero
---------------

With no string credit for a lane, send nothing to its column. Words already sent are kept and taken in
order, and the lane's credit pulses resume as its input queue drains. A word sent without a credit breaks
the protocol, and its outcome is not specified.

With no output credit, the cluster drives no valid slot. Its buffer fills, it stops granting to the lanes,
the lanes hold their results and stall their back ends, and their input queues fill in turn. No result or
word is lost or reordered, and traffic resumes with the first credit. Because a lane starts a stripe only
after the previous stripe's status word is queued, a stalled back end never stalls a lookup.

Credits across a core reset (R2-3)
----------------------------------

A core reset discards every string and result in flight and every credit. ``core_ready`` goes low, so both
sides clear their counts. After it rises, the writer grants its initial output credits and each lane sends
its sixteen initial string credits after its table clear. The counts on both sides of each port then agree.

Core reset and the ring crossing (R2-4)
---------------------------------------

At the minimum reset lengths of the specification (16 ``clk`` cycles of ``rst_n`` and 6 ``ring_clk``
cycles of ``ring_rst_n``), both sides of every lane's crossing are in reset together for at least one
edge, whichever reset is asserted and however the clocks are phased. No access is performed without a
request, and none is performed twice.

Stash pressure (R2-5)
---------------------

``STASH_FULL`` is set only by a new string whose set has four valid ways while all 24 stash entries are
taken, inserts in flight included.
