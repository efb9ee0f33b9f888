=========================
Maxixe-DICT specification
=========================

Maxixe-DICT is the string dictionary encoder cluster of the columnar ingest chip. It takes the string
columns of an ORC stripe from the stripe parser, replaces every string by its rank in the sorted set of the
column's distinct strings, and hands the sorted dictionary and the packed ranks to the stripe writer. It is
built in ASAP7 for a core clock of 1.06 GHz.

The top level, ``dict_cluster``, contains a spine of its own logic and eight instances of one hardened
partition, ``dict_lane``. Each lane encodes one column. The spine steers incoming strings to the lanes by
column, collects the lanes' results onto a two-slot output port, and is the root of a register ring through
which you read status and test registers in every lane. The chip's page bus also crosses the cluster,
registered once in each lane.

The ports and registers are specified in the companion document, *Maxixe-DICT interface*. This
specification describes how the block works and why its sizes are what they are.


Function
========

A lane encodes one stripe at a time. A stripe is a sequence of string words for one column, ended by a close
word. A stripe can hold up to 4,096 rows and up to 256 distinct strings, each of 0 to 14 bytes.

For every row the lane finds the string's insertion ID, which is its position in the order of first
appearance within the stripe (0, 1, 2, and so on). At the close word the lane sorts the distinct strings and
emits, in this order:

#. one dictionary entry for each distinct string, in ascending key order,
#. the sorted ID of every row, sixteen to a word, in row order,
#. one status word with the row count, the distinct count and the flags.

The sorted ID of a row is the rank of its string among the stripe's distinct strings in ascending key order,
counting from 0.

Strings are compared on a 116-bit key formed from the 14 string bytes followed by the length, compared as an
unsigned number. Bytes beyond the length are forced to zero before any use. So "aa" sorts before "b", and
"a" sorts before "a" followed by a zero byte.

For example, the rows "b", "aa", "b", "" give insertion IDs 0, 1, 0, 2. The sorted dictionary is "", "aa",
"b", the sorted IDs of the rows are 2, 1, 2, 0, and the status word reports 4 rows and 3 distinct strings.

Limits and flags
----------------

A stripe that breaks a limit is flagged instead of encoded.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Flag
     - Set by
     - Note
   * - ``ROWS_OVERFLOW``
     - the 4,097th row of a stripe
     - set even after another flag, because rows are counted to the close word. The 4,097th row and later
       are only counted, so the 4,097th row sets ``ROWS_OVERFLOW`` alone.
   * - ``DISTINCT_OVERFLOW``
     - a new string when 256 IDs are already allocated
     - the distinct count then reads 256
   * - ``STASH_FULL``
     - a new string whose set has four valid ways while all 24 stash entries are taken
     - IDs remain in this case, so it never coincides with ``DISTINCT_OVERFLOW``

From the cycle after the first flag, the lane makes no table read and no heap confirmation for the rest of
the stripe, rows already in its pipeline included, and every later row takes one cycle. It keeps accepting
and counting words until the close word, then emits the status word alone, without dictionary or IDs. An
empty stripe (a close word with no rows before it) also produces the status word alone, with all counts
zero.

The lane ends every stripe, flagged or not, by clearing its hash table, and it starts the next stripe's first
lookup only when both that clear and the previous stripe's results are finished. A lane therefore works on
one stripe at a time, and words of the next stripe wait in its input queue meanwhile.


Word formats
============

Input word
----------

Every string word and close word is 128 bits wide, on the lane's ``str_in_data`` and in each slot of the
cluster's ``str_in_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Use
   * - 111:0
     - bytes
     - string bytes, byte 0 in bits 111:104 and byte 13 in bits 7:0
   * - 115:112
     - length
     - 0 to 14, and 15 is taken as 14
   * - 118:116
     - column
     - the lane that takes the word, used by the spine only
   * - 119
     - close
     - 1 ends the stripe, and the word then carries no string
   * - 127:120
     - none
     - ignored

The lane ignores the column field, and ignores every field except the close bit in a close word.

Result words
------------

Each result is a 128-bit word with a 2-bit kind. The last flag is set on the status word only.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Result
     - Kind
     - Data
   * - dictionary entry
     - 0
     - bits 111:0 string bytes and bits 115:112 length, in the layout of the input word, bits 127:116 zero
   * - packed IDs
     - 1
     - sorted ID of row 16k+j in bits 8j+7:8j of word k, unused slots of the last word zero
   * - status
     - 2
     - bits 12:0 rows, bits 24:16 distinct, bit 32 ``DISTINCT_OVERFLOW``, bit 33 ``STASH_FULL``, bit 34
       ``ROWS_OVERFLOW``, all other bits zero

Kind 3 is never sent. A stripe with r rows and no flag gives its d dictionary entries, then ceil(r/16)
packed ID words, then the status word. The row count saturates at 8,191. The distinct count is the number of
IDs allocated before the first flag.

Hash
----

The lane hashes each string with CRC-32C (Castagnoli polynomial 0x82F63B78 reflected, initial value
0xFFFFFFFF, final exclusive-or 0xFFFFFFFF) over 15 bytes: the length as one byte (0 to 14), then string
bytes 0 to 13 with the bytes beyond the length at zero. Bits 7:0 of the result are the set index and bits
26:8 the 19-bit fingerprint.


Lane pipeline
=============

The lane is split into a front end, which turns rows into insertion IDs, and a back end, which sorts and
emits. The front end passes three streams to the back end: one row ID per row in row order, one insert
(key and ID) per new distinct string in ID order, and one close record with the counts and flags. The row
ID of a row that inserts never arrives before its insert.

Front end
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Function
   * - Input queue
     - Sixteen entries of flops behind the input register, with their clock gated while no entry loads. The
       lane sends one credit pulse for every entry freed, and sixteen initial pulses after the clear that
       follows reset. Sixteen entries cover the credit loop through the spine at one word per cycle.
   * - Hash
     - CRC-32C over the length and bytes in two register stages.
   * - Table read
     - All four ways of the set are read in one cycle, one bank per way, and the outputs are registered.
   * - Compare
     - Fingerprint and length are compared in each way, and set, fingerprint and length in each of the 24
       stash entries. The whole 116-bit key is compared against every insert still in the pipeline.
   * - Confirm
     - Each candidate is confirmed against the heap, one heap read per cycle. A second candidate stalls the
       front end for one cycle, and every further candidate for one more.
   * - Insert
     - A miss takes the next insertion ID, writes the key to the heap and the entry to the first free way of
       the set, or to the first free stash entry when the set is full. Each insert costs one bubble, because
       it writes a single-port table bank and the heap.
   * - Counters
     - Rows, distinct strings and flags of the open stripe.

A younger row that matches an older insert still in the pipeline on the whole key takes that insert's ID and
inserts nothing. The free way chosen by an insert also accounts for every older insert in flight to the same
set, and so does the choice of stash entry. Two new strings of one set therefore never take the same way or
stash entry. The result is as if every row had been looked up only after the previous row's insert was
written.

Back end
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Function
   * - Index packer
     - Packs eight row IDs into each 64-bit word of the index buffer.
   * - Sort network
     - A compare-exchange network of width ``NET_WIDTH`` takes the inserts as they arrive during ingest and
       writes sorted runs of ``NET_WIDTH`` entries into ping-pong buffer A, even runs in bank 0 and odd runs
       in bank 1.
   * - Merge
     - Each pass merges pairs of runs from one ping-pong buffer into the other. Two run heads are compared on
       the 116-bit key and one of them advances every cycle. Because paired runs sit in different banks,
       both heads are read in the same cycle, and the first rows of the next pair are read ahead so that a
       new pair costs no cycle.
   * - Final pass
     - The last merge pass emits the dictionary entries in order and writes remap[ID] = rank through the
       remap's masked write port.
   * - ID rewrite
     - Reads the index buffer, looks up each row's ID in the remap at one per cycle, and packs sixteen
       sorted IDs per result word.
   * - Output queue
     - Eight entries, sent on the credit-based result port.

The back end holds ``stripe_start_ok`` low from a stripe's close record until its status word is queued,
and high otherwise. For a flagged or empty stripe the back end discards what it has received, skips the
merge and the rewrite, and queues the status word at once.

``NET_WIDTH`` is a parameter of the lane package, never overridden at the instance. It takes only the values
2, 4 and 8, and elaboration fails for any other value. With any other width the even runs of a full stripe
overflow bank 0 of a ping-pong buffer (for width 5, 26 even runs of 5 give 130 entries against 128), and
odd widths would share rows that the macro cannot write by halves. After the first synthesis it was set,
among 2, 4 and 8, to the value that brings the lane nearest the plan's estimate of 25,000 cells, which is 2
(45,201 cells against 49,408 at 4 and 55,905 at 8).

Table clear
-----------

After each reset and after every close word, flagged and empty stripes included, the front end writes zeros
to all 256 sets of the four table banks, one set per cycle, and clears the stash. The clear takes 256 cycles.
After a reset the lane sends its sixteen initial credits only when the clear has finished. After a close word
the clear runs while the back end works on the stripe, and the next stripe's first lookup waits for both.


Memories
========

Every memory is a macro behind a wrapper in the common RTL. A read returns its data in the cycle after the
access. Twelve macros per lane give 96 in the cluster.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Macro
     - Count
     - Use
     - Contents
   * - ``fakeram7_256x32``
     - 4
     - hash table
     - One way per bank, addressed by set index. Entry bit 31 valid, bits 30:12 fingerprint, bits 11:8
       length, bits 7:0 insertion ID.
   * - ``fakeram_256x128``
     - 1
     - string heap
     - Addressed by insertion ID. Holds the key in the layout of the input word, bits 127:116 zero.
   * - ``fakeram_256x64``
     - 2
     - index buffer
     - 512 words of eight 8-bit insertion IDs, enough for 4,096 rows.
   * - ``fakeram7_64x256``
     - 4
     - ping-pong buffers A and B, two banks each
     - Each 256-bit row holds two 128-bit entries of string bytes, length, insertion ID and 4 spare bits.
       A bank holds 128 entries and a buffer 256.
   * - ``fakeregfile_64x64``
     - 1
     - remap
     - Two-port, with a bit mask on the write port. Holds the rank of every insertion ID, written one 8-bit
       entry at a time.

The stash is not a macro. It is 24 entries of flops, each holding valid, set index (8 bits), fingerprint (19),
length (4) and insertion ID (8).

The design never uses the read data of a single-port macro after a cycle in which it wrote.


Cycle budget
============

A full stripe has 4,096 rows and 256 distinct strings. The figure that counts is the number of cycles from
its first string at the block's input to its status word at the block's output, with the column fed at one
word per cycle and the results drained without contention. The specification's bound is 10,500 cycles per
lane.

Ingest takes 4,096 cycles for the rows and one bubble for each of the 256 inserts. The sort network works
during ingest, so only its last entries drain after the close word. A full stripe forms 256 / ``NET_WIDTH``
runs, so the merge needs log2(256 / ``NET_WIDTH``) passes of 256 entries plus a few cycles of pipeline each,
about 260. The rewrite makes one remap read per row.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase (cycles)
     - ``NET_WIDTH`` 2
     - ``NET_WIDTH`` 4
     - ``NET_WIDTH`` 8
   * - Ingest, 4,096 rows and 256 insert bubbles
     - 4,352
     - 4,352
     - 4,352
   * - Sort network drain after the close word
     - about 10
     - about 10
     - about 10
   * - Merge, 7, 6 or 5 passes of about 260, the last emitting the dictionary
     - 1,820
     - 1,560
     - 1,300
   * - ID rewrite, 4,096 remap reads
     - about 4,110
     - about 4,110
     - about 4,110
   * - Pipeline fill and drain
     - about 60
     - about 60
     - about 60
   * - Total
     - about 10,350
     - about 10,090
     - about 9,830

Each doubling of the width saves one merge pass. Width 2 leaves about 150 cycles against the bound, and it
meets the bound only because the network works during ingest. The budget assumes no second heap candidates,
each of which would cost one cycle. In the cluster the string and result paths add at most 6 cycles each
(see `Spine`_).

Because a lane works on one stripe at a time, the figure is measured with each stripe offered after the
previous stripe's status word. A stripe offered earlier waits in the input queue, and its own count starts
at its first word just the same.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run
     - Value
   * - Full stripe, lane, ``NET_WIDTH`` = 2
     - lane bench workload
     - 10,298
   * - Full stripe, cluster, pins to pins, far pair
     - cluster bench workload
     - 10,306

Both benches print the figure as ``FIGURE stripe_cycles N``.


Spine
=====

The spine runs between the two lane columns, from the cluster ports at its south end to the far pair at its
north end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Distributor
     - Registers the four string slots at the pins, steers the slot of column c to lane c in a second
       register, and passes it through one station to pairs 1 to 3 before the lane's input register.
   * - String credits
     - Carries each lane's credit pulses back through the same stations and registers them at the pins.
   * - Collector
     - Takes results from the eight lanes, each pair through one station, into a shared buffer of 16
       entries and drives two result slots per cycle with column, kind and last flag. It grants output credits only to requesting lanes, at most two
       per cycle and at most 8 outstanding to one lane, in round robin.
   * - Ring root
     - Registers the ring pins into lane E0 and the ring from lane W0 back out to the pins.
   * - Reset and ready
     - Synchronizes both resets, drives the reset trees to the lanes and drives ``core_ready``.
   * - Clock muxes
     - Select ``scan_clk`` for the core tree and the ring tree in test mode.

A lane raises ``res_out_request`` while it has more results queued than credits in hand, and returns every
credit that it holds with an empty output queue as a pulse on ``res_out_release``. So the collector's
entries go where results wait, and an idle lane keeps none. Eight credits outstanding cover the 7-cycle
credit loop of every pair, in which the credit and the result each pass the pair's station.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Path
     - Registers
     - Bound (cycles)
   * - Cluster string pins to a lane's input register
     - pin register, steer register, station (pairs 1 to 3) and lane input register, at most 4 in all
     - 6
   * - Lane output register to the cluster result pins
     - station, collector buffer and pin register, at most 4 in all
     - 6
   * - Page bus, pin to pin
     - one register in each of four lanes
     - 7, equal in both halves

Each latency is counted in simulation of the final netlists.

Result rate
-----------

The collector's 16 entries form four banks of four. Each grant reserves an entry, which is freed when its
result leaves at the pins. Each bank has a single write port, so it holds the reservations of one lane at a
time and passes to another lane only when every result reserved in it has arrived. A lane fills its own
banks first and takes an unreserved bank when they are full, so with its 8 credits outstanding it holds two
banks.

Grants follow a round robin over the eligible lanes, which request and have fewer than 8 credits
outstanding. The first lane in order is granted when it has a bank with a free entry or an unreserved
bank is free, and the next eligible lane with it when both can be served. The round robin then moves past
them. When the first lane has no bank, it waits and the round robin stays on it. Meanwhile lanes that hold
other banks are granted into them, for at most 8 cycles of one wait, after which every grant is held until
a bank opens. A lane that stays eligible is therefore passed over by at most 7 + 8 x 2 x 8 = 135 grants to
other lanes. The round robin moves past at most seven lanes ahead of it with one grant each, and at most
eight waits come before its own grant, each with at most two grants in each of its 8 cycles.

During a wait the lowest reserved bank takes no new grant, so the results and releases of its lane settle
its reservations. The bank opens for the waiting lane when all of its reservations have arrived or been
released and one of its entries is free. A full bank therefore opens only after one of its results has
left at the pins. While the stripe writer withholds output credits, no result leaves and the bank stays
full. It then holds no reservation, so the next reserved bank becomes the lowest one, and passing grants
keep out of that bank instead. The bound above counts grants. In cycles, a wait lasts as long as the
output credits are withheld.

A lane streaming alone sends one result per cycle (256 dictionary entries in 256 cycles) from its 8
entries, so an entry turns round in at most 8 cycles and one bank carries 0.5 results per cycle. With three
or more lanes streaming at least three banks are in use, which gives 1.5 results per cycle, less the cycles
in which a bank changes lanes. With more streaming lanes than banks, the three upper banks mostly keep
their lanes and the lowest bank passes from one waiting lane to the next. The rate is therefore specified
as follows.

While three or more lanes, each streaming a dictionary of 256 entries, are between their first and last
dictionary entry at the cluster's result pins, the cluster must send at least 1.4 results per cycle,
averaged over those cycles. This holds when the stripe writer grants two output credits per cycle up to
32 outstanding. With shorter dictionaries the rate can be lower. The cluster bench checks it with three
lanes and with all eight lanes each on a full stripe at once, and prints the figure as
``FIGURE results_per_1000_cycles N``.


Floorplan
=========

Planned sizes
-------------

The plan estimated 25,000 cells for a lane and 15,000 for the spine's own logic. The first synthesis of
the lane and the first placement of the spine came out well above those estimates, so the planned sizes
are corrected to them. The sign-off limits give the corrected sizes, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 14 14

   * - Block
     - Plan estimate
     - First figure
     - Planned size
     - Sign-off limits
   * - ``dict_lane``, ``NET_WIDTH`` = 2
     - 25,000
     - 45,201, first synthesis
     - about 45,000
     - 50,000
   * - spine of ``dict_cluster``
     - 15,000
     - 26,413, first placement (cluster run C5)
     - about 26,000
     - 30,000

Most of the lane's excess lies in three groups. In the synthesis at ``NET_WIDTH`` = 4 the input queue,
whose sixteen entries are flops, took 5,510 cells, each of the two merge head queues 4,311 and the sort
network 7,295. The spine holds about 5,900 flops, and most of its other cells are the distributor's and
collector's multiplexers and the repeaters on the lane buses.

Lane outline
------------

The lane's area is set by its twelve macros and its cells.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - 4 x 351.12 = 1,404.48
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - 1,404.48
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - 2 x 702.24 = 1,404.48
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 4 x 1,556.10 = 6,224.40
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 1
     - 234.08
   * - Total
     -
     - 12
     - 10,671.92

The plan estimated 25,000 cells of about 0.16 um\ :sup:`2` each, about 4,000 um\ :sup:`2`, which gave an
outline of 136 by 204 um. The first synthesis of the lane at ``NET_WIDTH`` = 2 gave 45,201 cells and
6,079 um\ :sup:`2`, and placement adds about 16% (scan flops, taps and repair buffers), so the placed cells
take about 7,052 um\ :sup:`2`. At 53% utilization the core area is (10,672 + 7,052) / 0.53 =
33,441 um\ :sup:`2`. With a 3:2 outline the long edge is sqrt(1.5 x 33,441) = 224.0 um and the short edge
2/3 of that, 149.3 um. Rounded to the grids that the lane keeps (the width to a multiple of 0.432 um, which
holds both the 0.054 um site and the 0.048 um M5 track pitch, and the core to 829 rows of 0.27 um) and with
two rows of margin at the north and south edges, the lane outline is 149.472 um wide and 224.910 um tall,
with the long edge on the spine.

The lane has about 1,650 SRAM input pins, which need hold margin at the fast corner against the macros' 50
ps hold time (an estimate, because the kit's SRAM view is typical-only). Their clock pins are clocked about
50 ps early, and the remaining hold buffers are counted in the cell area.

Outline at RTL freeze
---------------------

After clock tree synthesis and repair (lane run 17), the lane holds 55,223 cells. Its cells take
8,092.5 um\ :sup:`2`, its taps 154.1 um\ :sup:`2` and its macros 10,671.9 um\ :sup:`2`, together
18,918.5 um\ :sup:`2` or 56.5% of the current core of 33,456.3 um\ :sup:`2`. At 53% the core needs
18,918.5 / 0.53 = 35,695.3 um\ :sup:`2`. With a 3:2 outline the short edge is
sqrt(35,695.3 / 1.5) = 154.3 um, which rounds up to 154.656 um (358 steps of 0.432 um). The core height
is then 35,695.3 / 154.656 = 230.8 um, or 855 rows of 0.27 um (230.85 um), and with two rows of margin
at each edge the die is 231.930 um tall, a ratio of 1.500. The recomputed lane outline is therefore
154.656 x 231.930 um.

The cluster follows from it with the same spine and edges. The lane pitch must stay a multiple of 2.16 um,
so that every lane origin lies on the rows and the M4 tracks. It is 241.920 um (112 steps), which leaves
9.990 um channels, within the specification's 12 um limit. The cluster is then 2 x (1.128 + 154.656) +
60.024 = 371.592 um wide and 2 x 4.320 + 4 x 231.930 + 3 x 9.990 = 966.330 um tall, and the M8 and M9 mesh
pitch is 241.920 / 18 = 13.440 um (see Power).

Lane runs 21 to 24 and cluster runs E1 to E7 use the recomputed outline. The routed lane run 20 and
cluster run C11 used the earlier outline of 149.472 x 224.910 um and the cluster of 361.224 x 939.870 um.

Inside the lane
---------------

The description is for an east lane, with the spine edge at x = 0. The lane pins are on M4 along the spine
edge: strings in the south half, results in the north half, and ``clk`` at mid height. The four
``fakeram7_64x256`` form the outer column, their pins (all on the macro's left edge, on M4) facing the merge
unit. The table banks, the heap and the index buffer face the hash pipeline, and the remap sits beside the
final stage of the merge unit. The hash pipeline lies in a channel between two front columns: the west
column holds two table banks under the heap, the east column two table banks under the two halves of the
index buffer. The banks are half as wide as the heap and the index buffer. In the west column they stand
on the channel side, so that the rows behind them join the rows along the spine edge. In the east column
they stand on the outer side, so that no strip of rows is left between them and the merge unit. The
channel is 28.9 um wide beside the east banks and 20.5 um beside the heap.

The macros block M1 to M4 and the top owns M6, so an east-west bus can cross a macro column only through a
gap left in it. Every such gap is planned from the buses that use it. The page bus runs north to south on M5
in a band of its own, with its 132 registers at mid height and its pins at the same x on the north and south
edges.

Cluster
-------

The cluster holds two columns of four lanes, mirrored about a vertical spine. The east column holds E0 to E3
(lanes 0 to 3) from south to north and is placed R0. The west column holds W0 to W3 (lanes 4 to 7) and is
placed MY, so the pin heights match across the spine. Lanes k and k+4 form pair k, with pair 0 at the south
end beside the cluster ports.

The lanes are stacked at a pitch of 241.92 um, a multiple of 2.16 um so that every lane's rows and tracks
line up, which leaves channels of 9.99 um (the specification's limit is 12 um). The spine's width is set by
the lane buses. Each lane has 290 signal pins on the spine edge, so 8 x 290 = 2,320 bits run north from the
south end. They run on M5 (48 nm pitch) and M7 (64 nm pitch), 20.8 + 15.6 = 36.4 tracks per um. At 70% track
use that is 25.5 bits per um, and 2,320 / 25.5 gives a spine of about 90 um. The buses turn into the lane
pins on M6. Global routing of the first placements of the top (cluster runs C1 and C2) set the width. At 90
um and at 60 um the buses fitted on M2 to M5 with no overflow and left M6 and M7 nearly empty, so the spine
is 60.024 um wide. The cluster is then 371.592 um wide and 966.330 um tall.

Crossing the lanes on M6 and M7 is kept in reserve, because the lanes' power via stacks pass through those
layers. The top's own logic is planned at about 26,000 cells, as given in `Planned sizes`_.

The page bus crosses the cluster north to south. The west column carries bits 131:0 and the east column
bits 263:132, each through one register in each of its four lanes. Its pins are at equal offsets on the
north and south edges.

Power
-----

Each lane has M1 and M2 rails and M5 straps over its macros and rows, with its supply pins on M5. The top
has M1 and M2 rails and M5 straps in the spine and the channels, an M8 and M9 mesh over the whole cluster,
and via stacks from M8 down to the lane pins and to the spine's M5 straps. M6 and M7 carry no power straps,
so their tracks stay free for the buses.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Placement
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - M5 (spine)
     - 0.120
     - 5.376
     - vertical, VDD 0.192 um east of VSS, cut where a lane covers M5
   * - M8
     - 1.600
     - 13.440
     - horizontal, first VSS centre 15.586 um above the core's south edge, VDD 6.72 um above VSS
   * - M9
     - 1.600
     - 13.440
     - vertical, first VSS centre 15.586 um from the west edge, VDD 6.72 um east of VSS

Eighteen mesh pitches make one lane pitch, so every lane is crossed by its M8 straps, and by the chip's
Pad straps above them, at the same heights. The offset puts a Pad-fed strap of each rail 3.36 um from the
lanes' mid-height. With the earlier pitch of 26.880 um (nine to a lane pitch) the Pad straps, 53.76 um apart
in each rail, met alternate lanes at different heights, and half the lanes had an unfed strap nearest
their middle (cluster run E9, 4.78%). A via stack joins
every M8 strap to each M5 strap or lane pin of its rail that it crosses. Its cut arrays take at most 8 rows
and 2 columns at a pitch of 0.08 um, so its M6 pad is 0.614 um tall and its M7 pad 0.032 um wide on a
0.120 um strap and 0.112 um wide on the lanes' wider pins (0.216 um core straps and 0.576 um macro
straps). Both stay under the 0.64 um maximum width of their layer, and neither is an even multiple of the
0.064 um that the PDK forbids. A stack that filled the whole crossing would leave an M6 pad 1.574 um
tall. The spine's M5 straps are twice as dense as the mesh needs, because the clock trunk's large buffers
along the spine centre draw their current through the M2 rails between two straps.

The chip is assumed to supply VDD and VSS on Pad-layer straps above M9, under its bumps. Each lies over every
second M8 strap of its rail, so the straps of one rail are 26.88 um apart and the two rails alternate, and
each is joined through V9 to every M9 strap of its rail that it crosses. The drop in the chip's own grid and
bumps above those points is the chip's share and is not counted here.

The specification's static drop limit of 3% per rail is shared as 1.0% in a lane and 2.0% in the top. Each
level's analysis takes its supply only at the points where the level above joins it:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Level
     - Source points
     - Written by
   * - Lane
     - every crossing of a top M8 strap with a lane M5 pin of the same rail (the top's via stacks), on M5
     - ``scripts/lane_ir_sources.py`` into ``signoff/dict_lane.toml``
   * - Top
     - every crossing of a chip Pad strap with an M9 strap of the same rail (1,882 points), on M9
     - ``scripts/cluster_ir_sources.py`` into ``signoff/dict_cluster.toml``

Both scripts read the mesh settings of the cluster's flow, and with ``--check`` they fail when the
configuration differs from them. A lane's figure therefore includes the drop along M5 between the
stacks, and the top's figure the drop in the mesh and the stacks.

The plan estimates a lane's power at about 61 mW, of which 48 mW is SRAM (4 x 2 + 1 x 6 + 2 x 4 + 4 x 6 +
1 x 2 mW, at the specification's estimates of 2 mW for a 256x32 or 64x64, 4 mW for a 256x64 and 6 mW for a
256x128 or 64x256). Sign-off of lane run 19 reported 102.9 mW, because it adds those estimates to each
macro's own Liberty power (run record *Lane static IR drop on run 19*).

Note that the lane's Liberty views carry no power, so the top's analysis takes each lane's power as one
figure. It gives every lane supply pin one node at the middle of the pin and draws the lane's current
there, so the top's figure also holds the drop along the lanes' M5 straps from the nearest fed M8 strap to
the lanes' mid-height, which the lane's own figure counts as well. In cluster run E9 that part was about 29
of the 33.5 mV at the worst lane. Spread over the lane's area instead, at the 148 mA (103 mW) per lane of
E9's sign-off, the drop in the top's mesh is about 1.3 mV along an M9 strap between two Pad straps, 0.3 mV along
an M8 strap between two M9 straps and 0.2 mV in a via stack, or about 1.8 mV (0.26%). This figure is an
estimate from the layer resistance and the SRAMs' typical-only power.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - core of the spine and the lanes, and the page bus
   * - ``ring_clk``
     - 4 ns
     - register ring and the ring side of each lane's crossing
   * - ``scan_clk``
     - 10 ns
     - scan shift only, on both trees

The three clocks are asynchronous to each other. The uncertainty is 30 ps for setup and 10 ps for hold.
Between ``clk`` and ``ring_clk`` only the resets and the request and acknowledge toggles of each lane's ring
node pass 2-stage synchronizers. The address, write data and read data of a ring access cross as held
values, which stay stable from before their toggle changes until the other side has used them.

Inside a lane, the SRAM clock pins are taken off the clock net before the tree is built, because the tree
builder would otherwise give them a tree of their own. Afterwards each pin gets a buffer beside the macro.
Buffers within 60 um of each other share a leaf buffer. The leaf taps a tree net that leads to no clock
gate, chosen to bring its pins nearest 50 ps before the mean arrival at the lane's registers.
In lane build 30a the 13 pins arrived 25 to 76 ps before the mean at the slow corner on the global route,
as the tree's levels allow. The ring tree is built the same way at low speed, and a chain of buffers at
the lane's ``ring_clk`` pin then delays it to the core tree's mean arrival. In shift mode ``scan_clk`` drives
both trees, and without that delay every path between them, and every ring port against the shift
budgets, would see the difference of the two trees (about 300 ps) as skew.

The first cluster clock trees (cluster runs C6 to C10) show what this balancing costs. From run C7 on, the
lanes' clock pins were reached at about 0.6 ns and the spine's registers at about 1.05 ns. Over a tree of
that length the 5% derates open about 100 ps of hold at every input port, whose budget counts from the
registers' mean arrival. Each input then takes several delay cells.

The core is pipelined for 943 ps at the slow corner. An SRAM read takes an estimated 218 ps from clock to
output (240 ps with the 10% derate), from the kit's typical-only view, and an SRAM input needs 50 ps of
setup. Every macro output is therefore registered before further logic, and every macro input is driven from
a register. The merge unit is the one exception. Its look-ahead compare takes a row that lands on an empty
head straight from the merge buffer's read data, because the fetch reads each row only one cycle before it
is needed (run record *Lane run 30*). That path has the lane's least setup margin at placement, and its
figure rests on the SRAM's typical-only view.

Where a group of registers loads rarely, its clock passes a clock gate: the input queue entries, the stash
entries, the output queue entries and the merge and rewrite datapath while idle. The gate's wrapper opens
the gate while its domain is in reset, so every synchronous reset behind it acts.

Two steps after the lane's tree is built keep its skew within the port budgets. The tree builder groups
sinks by distance and does not see the macros, and no lane layer crosses a macro east to west. A tree net
that is driven on one side of a macro and loaded on the other therefore gets a buffer among its far loads,
so that one wire goes round the macro's end. In run 24 such a net reached the output queue's registers west
of the heap 105 ps after the mean. The gated groups are not balanced with the ungated registers either:
in run 24 the merge unit's gated registers were clocked 82 ps after the ungated registers beside them. Each gate whose registers lie more than 12 ps from the clock's mean is therefore
moved onto a tree net within 30 um whose arrival brings them nearer. Both steps are first built in lane run
25, which is not yet routed in detail.

Cluster clock trunk
-------------------

The ``clk`` tree starts at the clock mux at the spine's south end, which the flow locks in the second row
beside the ``clk`` pin. A trunk of ``BUFx16f_ASAP7_75t_L`` buffers runs from the mux up the spine's centre line
to the middle of the four lane rows, and there splits in two, and each half splits again, so that every
row is reached through the same buffers and the same lengths of wire. The last buffer of each branch is the
row's tap. It sits at the height of the row's lane ``clk`` pins, half way between the east and the west lane,
and drives both pins and the roots of the spine's own trees in that row. The trunk is routed on M7 along the
spine and on M6 across it, at 0.16 um width with 0.072 um spacing, because the width table of M6 and M7
allows no double width (0.064 um). No trunk segment is longer than 125 um. Global routing gives every clock
net the platform's clock layers (M4 to M7), and the trunk's guides are then moved onto M6 and M7, with a
stack of guides down to each buffer pin. With M6 as the lowest layer of every clock net, global routing
stopped (GRT-0229), and left alone it put the trunk on M3 at minimum width.

Every other sink of the clock net joins the tap of the nearest row: the registers on one tree, the clock
gates on another. The tree builder builds those trees and the trees behind the clock gates
(``u_collector/g_entry[*].u_gate.gated_clk``, 16 nets), and nothing above the taps. Delay buffers
(``BUFx4_ASAP7_75t_L``) are then added at the root of each tree until its registers' mean arrival is one lane
insertion after the row's lane pins at the slow corner. The lane insertion is the mean clock arrival at
the lane's registers, which the lane's port budgets count from. It is written with each lane view (a
``.insertion`` file beside the Liberty view), because the midpoint of the view's earliest and latest clock
pin can lie 17 ps away from it. A tree left more than 13 ps from its target stops the clock tree stage.

``ring_clk`` has its own trunk of the same shape, of ``BUFx8_ASAP7_75t_L``, from its mux, and the ring root's
registers are balanced the same way against the lane's ``ring_clk`` insertion. In shift mode ``scan_clk``
passes both muxes and drives both trunks, so it needs no tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 18 24

   * - Stage
     - Cells
     - Layer
     - Length (um)
     - Delay at SS (ps)
   * - clock mux
     - ``AO22x2_ASAP7_75t_L``
     - M2 to M4
     - 1
     - 34
   * - root branch to the rows' middle
     - 4 ``BUFx16f``
     - M7
     - 4 x 118
     - 215
   * - branch to a pair of rows
     - 2 ``BUFx16f``
     - M7
     - 2 x 118
     - 130
   * - branch to a row
     - 1 ``BUFx16f``
     - M7
     - 118
     - 68
   * - tap to the two lane pins
     - 1 ``BUFx16f``
     - M6, M4 at the pin
     - 2 x 30
     - 85
   * - local root and delay chain
     - ``BUFx12f``, 6 to 12 ``BUFx4``
     - M2 to M5
     - under 5
     - 160 to 300
   * - register tree
     - ``BUFx12f``, ``BUFx8``, ``BUFx4``
     - M2 to M7
     - up to 120 per row
     - 120 to 190

Lengths are those of the earlier outline with a 235.44 um lane pitch. The delays are from placement
parasitics, which take every clock wire as M5, and the run that gave them is not recorded. A wide M7 wire
has about a fifth of that resistance, so the trunk's real delay is lower. At the 241.92 um pitch each
segment is 121 um, and the trunk keeps the same buffers.

Clock targets
-------------

The lane's and the spine's port budgets both count from the mean clock arrival at their own registers
(see *Maxixe-DICT budgets*), so a path between them is timed correctly only if the spine's registers see
the clock one lane insertion after the lane's ``clk`` pin. Lane run 20 puts the mean at 331.4 ps at SS and
202.1 ps at FF. The balance must hold within the smallest margin left in the
lane budgets, the 23 ps between the 427 ps that a station needs and the 450 ps output budget, so each tree's
mean is set within half a delay buffer (13 ps, the ``BUFx4`` step being about 25 ps) of its target at SS.

The skew among the eight lane pins must be small against the specification's limit of 47 ps (5% of 943 ps)
between any port register and the mean, because the spine's registers inherit it. The mirrored trunk makes
the eight paths equal, so the target is 10 ps, left mostly to placement.

The insertion itself costs hold. With the 5% early and late derates, every input port's hold check sees
about a tenth of the register insertion, because its budget counts from a register at the mean. The trunk
should therefore take no more than about a third of the period (300 ps), which puts the spine's registers
at about 650 ps. With placement parasitics, whose M5 clock wires overstate the trunk, the lane pins are
reached at 504 ps and the spine's registers at 850 ps at SS, against 635 ps and 1,132 ps with the tree
builder's own tree. All four figures come from the placed database of cluster run C11, before repair.

The balance holds at SS only. The delay buffers (``BUFx4_ASAP7_75t_L``, 25.6 ps at SS and 13.3 ps at FF)
shrink more from SS to FF than the lane's insertion (327.5 to 217.5 ps in lane run 24's tree views), so
at FF the spine's registers come about 46 ps before the lanes' (cluster run E6). Inputs whose budget counts
from the spine's mean and which reach a lane with no spine register between, the north lanes' ``page_in``,
see that as a hold loss (see *Maxixe-DICT budgets*). With global-route parasitics the trunk reaches the
lane pins at about 310 ps at SS and a spine register at about 730 ps (E6), near the targets above.


Modes and test
==============

The block has two modes. In ``func`` the functional clocks run and ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, both clock muxes select ``scan_clk``, and every flop shifts on its chain. Change
``test_mode`` only while both resets are asserted and the functional clocks are stopped.

Every flop is on a scan chain, inserted after synthesis. A lane has two chains, chain 0 on the core tree
and chain 1 on the ring tree. The cluster has 18: chains 2k and 2k+1 pass straight through lane k, and
chains 16 (core tree) and 17 (ring tree) are the spine's own. No chain crosses between clock trees or ends on
a synchronizer's first stage. The scan flop's inverted output can invert a chain, so the shift test compares
each chain against its polarity as inserted. In the RTL the scan outputs are tied to 0.

The flow swaps every flop for a scan flop after the floorplan and stitches the chains by location after
placement. A chain leaves its ports along one half of the block and comes back along the other, so that
both ends lie near the ports. In a lane, whose scan pins are at mid height on the spine edge, it runs to
the south edge, jumps to the north edge and comes back down. In the spine, whose pins are at the south end,
it runs north along the west half and back along the east half. Within a band of eight rows it runs west to
east and back. The flops behind one clock gate are kept together and enter the chain at their centre, so
that a chain changes between gated branches of the tree once for each gate. Each scan output is driven by a
buffer at its port. In the scan shift check on cluster run C10 with the lane netlist of run 19, a lane's
chain 0 held 9,978 flops and chain 1 held 82. The spine's chain 16 held 5,892 flops and chain 17 held 22,
so the cluster's longest chain was 9,978 flops long.

``scan_en`` is the test enable of every clock gate, so all gates are open while shifting.


Resets
======

The cluster has two reset pins, ``rst_n`` for the ``clk`` domain and ``ring_rst_n`` for the ``ring_clk``
domain. Both are active low and may change at any time. Every flop has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset. Data registers that need no reset have none.

Reset path
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stage
     - Function
   * - Pin synchronizer
     - two flops in the reset's own domain, without reset, on the raw pin
   * - Reset tree
     - two register stages from the spine to the lanes: one register for each pair, then one for each lane
       and one for each pair's spine logic; synthesis keeps these equal registers apart
   * - Lane port register
     - one register of the lane's ``rst_n`` or ``ring_rst_n`` input
   * - Crossing resets
     - each lane's ring-to-core crossing, below

The spine's senders (distributor credit path, collector grants, ring root and ``core_ready``) take their
reset from the deepest tree stage. A lane leaves reset one edge later, through its port register, which is
the edge at which a sender's first output register loads. So no sender's first output reaches a lane that is
still in reset, and no lane output reaches a spine unit that is still in reset.

Each lane holds the ring side of its crossing in reset while its ring reset is asserted or its core reset,
seen through a 2-stage ``ring_clk`` synchronizer, is asserted. That condition is registered
(``ring_xreset``). The core side of the crossing is held in reset while the core reset is asserted or
``ring_xreset``, seen through a 2-stage ``clk`` synchronizer, is asserted (``core_xreset``). So the core side
leaves crossing reset only after the ring side has, and a reset of either domain resets both sides of the
crossing together. There is no loop, because ``ring_xreset`` depends on the core reset alone. The core side
clears its acknowledge toggle only while it sees ``ring_xreset`` through that synchronizer, and not on the
core reset alone, so that a core reset cannot look like an acknowledge to the ring side. An access that the
core has not performed is answered with the core-in-reset bit.

What each reset does
--------------------

``rst_n`` alone resets the spine's distributor, collector and ``core_ready``, and in every lane the front
end, the back end, the counters, the ring registers and both sides of the ring crossing. Strings and results
in flight are lost. The ring keeps running. A ring access to a lane whose core is in reset is answered at
once with the core-in-reset bit set and data 0. After release each lane clears its table, then sends its
sixteen initial credits.

``ring_rst_n`` alone resets the ring root, every lane's ring node and both sides of every lane's crossing.
Packets on the ring and an access in progress are lost, so the ring master must be reset with it or give up
its outstanding request. The lanes' ring registers keep their values, and a write that the core had already
performed stays written. Strings and results are not affected.

Both together reset everything. The page bus registers have no reset, so the page bus passes data through
either reset.

Minimum length of ``rst_n``
---------------------------

A core reset must last until the ring side of each lane's crossing is in reset and the core side has seen
that, so that the core side's crossing reset is continuous. Otherwise a ring request toggle left at 1 by an
odd number of accesses would look like a new request to a core side that has just left reset. The same
condition makes the core side clear its acknowledge toggle while the ring side is in crossing reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step after the lane's core reset asserts
     - Worst case
   * - 2-stage ``ring_clk`` synchronizer
     - 2 x 4 ns = 8 ns
   * - ``ring_xreset`` register
     - 4 ns
   * - 2-stage ``clk`` synchronizer back to the core side
     - 2 x 0.943 ns = 1.886 ns
   * - Total
     - 13.886 ns

The lane's core reset must therefore last 15 cycles (14.145 ns), since 14 cycles give only 13.202 ns. The
pin synchronizer can shorten a pulse at the pin by one cycle, and the reset tree and the port register
delay the pulse without shortening it. Every other stage clears in one edge, and a register behind a clock
gate takes its reset one edge later. So the minimum length of ``rst_n`` is 16 ``clk`` cycles (15.1 ns).

Minimum length of ``ring_rst_n``
--------------------------------

A ring reset must last until the core side of each crossing has cleared its acknowledge toggle, so that the
ring side's synchronizer, released with ``ring_xreset``, sees a clean 0.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step after ``ring_xreset`` asserts
     - Worst case
   * - 2-stage ``clk`` synchronizer to the core side
     - 2 x 0.943 ns = 1.886 ns
   * - Core side cleared at the next edge
     - 0.943 ns
   * - Total
     - 2.829 ns

One ring cycle (4 ns) of ``ring_xreset`` covers that, and ``ring_xreset`` lasts as long as the lane's ring
reset. With one more cycle for the pin synchronizer, the chain needs 2 ``ring_clk`` cycles at the pin.

The ring reset must also clear ``ring_out`` before it ends. The root's output register takes the reset at
the fifth edge that samples the pin low (two for the pin synchronizer, two for the tree stages and one for
the register), or the sixth when the pin synchronizer loses a cycle. The minimum length of ``ring_rst_n``
is therefore 6 ``ring_clk`` cycles (24 ns).

First transfer after release
----------------------------

All counts below are edges of the named clock. At the cluster, edge 0 is the first rising edge at which the
pin synchronizer samples the reset pin high (in simulation, the first rising edge with the pin high). At a
lane port, cycle n is the first cycle in which the lane's reset input is high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First transfer taken
   * - cluster ``str_in_valid``, ``res_out_credit``
     - in the first cycle in which ``core_ready`` is high, which follows ``clk`` edge 4 (the pin register
       takes it at edge 5). The cluster ignores both while ``core_ready`` is low.
   * - cluster ``ring_in``
     - a byte sampled by the ring root's input register at ``ring_clk`` edge 4. A byte sampled at edge 3 or
       earlier is dropped.
   * - lane ``str_in_valid``, ``res_out_credit``
     - from cycle n+1 (``clk``). Words are sent only with a credit, and the first credit follows the table
       clear.
   * - lane ``ring_in``
     - from ring cycle n+1 (``ring_clk``)
   * - ``page_in``
     - every cycle, resets included

``core_ready`` rises in the same cycle as the lanes leave core reset. From that cycle you may grant output
credits on ``res_out_credit``. String credits arrive on ``str_in_credit`` only after each lane's table clear,
at least 256 cycles later.

A lane's ring node treats its core as in reset until it has seen the core side's crossing leave reset
through its own synchronizer. An access that reaches the node earlier is answered with the core-in-reset bit
set, as in `Ring`_. After ``rst_n`` this lasts at most 6 ring cycles past the lane's core reset (2 for the
``ring_clk`` synchronizer, 1 for ``ring_xreset``, 1 for the core side and 2 for the synchronizer back).
After ``ring_rst_n`` alone it lasts at most 4 ring cycles past the lane's ring reset.


Ring
====

The register ring lets an outside master on ``ring_clk`` read and write 16-bit registers in each lane. Bytes
travel from the ``ring_in`` pins through the root's input register to lane E0, then E1, E2, E3, W3, W2, W1,
W0, and through the root's output register to the ``ring_out`` pins. Each lane registers ``ring_in`` and
drives ``ring_out`` from a register, so a byte spends two ring cycles in each node and passes 18 registers
from pin to pin.

Packets
-------

Bit 8 of a ring byte is 1 on every byte of a packet. A byte with bit 8 clear is idle. The root's input
register clears bits 7:0 of an idle, and every node forwards an idle as 9'h000, so each idle leaves the
cluster as 9'h000. A packet is four consecutive bytes, and at least one idle separates two packets.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Content
     - Note
   * - 0
     - header
     - bit 7 response, bit 6 write, bit 5 core in reset (responses only), bit 4 zero, bits 3:0 hop count
   * - 1
     - register address
     -
   * - 2
     - data bits 15:8
     - write data in a request, read or written data in a response
   * - 3
     - data bits 7:0
     -

Access
------

A lane is addressed by hop count, so the lanes need no identity straps. E0 to E3 are hops 0 to 3 and W3 to
W0 hops 4 to 7, so hop k reaches lane k for E lanes and lane 11 - k for W lanes. A node forwards a request
with a hop count other than 0 with the count reduced by 1. It takes a request with hop count 0, sends idles
in its place, performs the access in the core domain, and sends the response at the next idle: the header
with bit 7 set, bit 6 as requested and bits 5:0 zero, the same address, and the read data or, for a write,
the written data. Responses pass every node unchanged.

The core side of the access crosses through a toggle request and a toggle acknowledge, each passed by a
2-stage synchronizer. If the node sees its core in reset, it answers at once with bit 5 set (bits 4:0
still zero) and data 0 and touches nothing. A request whose hop count is 8 or more returns to the root
unanswered, with bit 7 clear, bits 6:4 as sent and the hop count reduced by 8.

Keep one request outstanding at a time. Because only one packet is then on the ring, a response never meets
another packet.

The registers are listed in *Maxixe-DICT interface*, section Ring registers. They count completed stripes,
hold the counts and flags of the last stripe, give a scratch register for testing the ring, and show whether
the front end and back end are busy.
