Lane run 14: first clock tree and global route
==============================================

Run 14 took the lane of run 13 on through scan stitching, the clock trees
and global routing, on eight threads. The chains were stitched in bands of
rows from the south edge to the north edge. Before the tree, the SRAM clock
pins were taken off ``clk``, and after it each was hung on a buffer of its
own, fed from the register tree net that brought it nearest 50 ps before the
registers' mean arrival. Setup and hold were then repaired on the built tree
with the functional constraints read again.

Clock tree
----------

The register tree of ``clk`` reached its 9,978 flops at 321.9 ps on average
at the slow corner, and ``ring_clk`` its 82 flops at 73.2 ps. The 13 SRAM
clock pins came out between 40 and 82 ps before the registers' mean
(``Clock tree:`` lines of the tree stage's log). Repair after the tree
inserted 7,329 hold buffers, most of them on scan inputs, where a flop's
neighbour in the chain is on another leaf of the tree, and left setup at
-45.1 ps with ``scan_en`` free and hold at +8.0 ps (the hold margin).
In the functional mode alone the worst setup paths were ``scan_out[0]``
(-13.8 ps), whose last flop lay at the north edge, 110 um from its pin, and
the merge loop (-5.8 ps).

Global route
------------

Global routing stopped with congestion (GRT-0116)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              570347        195878           34.34%             3 /  0 / 24
    M3              788470        437181           55.45%             0 /  1 /  6
    M4              609606        123851           20.32%             3 /  0 / 64
    M5              577592        191258           33.11%             0 /  3 /  6
    Total          2546015        948168           37.24%             6 /  4 / 100

The 82 overflowing routing cells were in two places. Most lay where SRAM pin
shapes reach inside the macros' M1 to M4 obstruction, in cells with a
horizontal capacity of 0 (``capacity:0 usage:1`` on the table banks' clock
and data nets). The other 26 lay on the north edge at x = 75 to 83 um, where
the page bus pins on M5 sat directly above the remap register file, whose
obstruction left their first routing cells no horizontal track.

Changes for run 15
------------------

- The remap register file moves west of the page bus band (x = 68.58 um), so
  no macro lies under a page pin.
- Each chain now runs from the band of its ports to the south edge, jumps to
  the north edge and comes back to its ports, so both ends are near their
  pins.
- An SRAM clock buffer is placed outside the macro edge that carries the
  pin; on the mirrored macros the first version placed it inside the macro,
  and legalization moved it.

Detailed routing was not started on run 14.

Run 15
------

Run 15 made the three changes above and was stopped after placement. With
the remap 6.4 um further west, global placement spread the merge unit
between the remap and the ping-pong buffers, and setup after placement
repair fell from -3.0 ps (run 13) to -729.0 ps, TNS -1,346,936 ps in the
functional mode. The worst paths ran from one merge head through the
116-bit compare to the other head's slots, through a dozen wire buffers
(``u_back/u_merge/u_head_b/slot[76]``, 1,587 ps of arrival against 858 ps
required).

Run 16 puts the remap back at x = 75.02 um and starts the page bus band at
x = 85.0 um instead, east of the remap, so that no page pin lies over a
macro and the merge unit keeps the placement of run 13. The other two
changes stay.

Runs 16 to 19: global routing
-----------------------------

Run 16 placed as run 13 did (-8.1 ps in the functional mode after placement
repair, the merge loop again). After the tree, repair met setup (+0.1 ps)
but stopped on hold at -78.2 ps (RSZ-0064), after 184 hold buffers, on scan
inputs of the input queue entries, whose neighbours in the chain sit behind
other clock gates. Global routing then left 11 overflowing cells in the
east-west channel between the table banks and the index buffer::

    M2              570542        203431           35.66%             1 /  0 /  2
    M4              609606        120093           19.70%             1 /  0 /  5
    M5              577592        194566           33.69%             0 /  1 /  4
    Total          2546210        965141           37.91%             2 /  1 / 11

Run 17, with the chain order that ends each chain at its ports, built the
same tree. It let global routing continue past the overflow, and the
incremental route after repair stopped on it (GRT-0116), with the router's
note ``Try reduce the layer adjustment from 25% to 18%`` (GRT-0704).

Run 18 set the track reserve to 18%. The platform's setting is stored in the
database at floorplan, so the first attempt through ``FASTROUTE_TCL`` changed
nothing; the lane now sets it in its pre-global-route hook. Global routing
then converged with no overflow (35.0% of the tracks used). Setup repair with
global-route parasitics took the lane from -84.2 ps to -15.9 ps (71
endpoints, a stash clock gate's enable the worst), and hold repair then ran
at about one endpoint in 8 s over 3,742 endpoints (-97.7 ps, ``page_out``
registers and scan inputs) and was stopped after 11 minutes.

Run 19 repairs setup alone after global routing and leaves hold as the tree
stage left it, for sign-off to judge on the routed lane.

Run 19 passed global routing with no overflow and repaired setup to the
same -15.9 ps. Its detailed route reached 5 violations after its third
optimization pass (20,996 after the first, 3,028, 2,580, 167, 42, 28, then
5) and stayed at 5 through the router's later passes on stubborn tiles, until
it ended after its 60th such pass, 95 minutes after it started. The five are
M4 spacing faults between an SRAM's first or last pin and the macro stacked
against it, where two macros abut with no gap (the ping-pong buffers at
y = 47.38 and 177.55 um, the table banks at 42.58 um, the index buffers at
140.02 um)::

    violation type: Metal Spacing
        srcs: inst:u_back/g_buffer\[0\].u_buffer_a/u_macro net:u_back/buffer_b_read_data\[256\]
        bbox = (116.2220, 47.3760) - (116.2580, 47.4240) on Layer M4

Fill, the final report and the GDS then ran, so the lane has a final
database, netlist, SPEF and GDS with these five faults. A gap of a few
tracks between stacked macros is the fix for the next floorplan.

First full sign-off run
-----------------------

``signoff run signoff/dict_lane.toml`` on run 19 took about 17 minutes and
gave ``SIGNOFF FAIL dict_lane``: 19 checks passed (DRC, LVS, equivalence,
RTL match, placement, grid, macros, corners, parasitics, SDC, exceptions,
constrained, bench, coverage, mutants among them), routing and slack were
open on their pending rows, and gatesim, structure, crossings, power, ir,
clocks, electrical and record failed. Its figures::

    setup_slack_ns=-0.060505 hold_slack_ns=-0.25378 cell_area_um2=8125.7 core_area_um2=33456

Every failing item is listed in ``signoff/pending`` with its figure.
