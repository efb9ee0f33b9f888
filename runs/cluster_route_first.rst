Cluster runs C6 to C9: first clock trees and global route
=========================================================

These runs took the spine through scan stitching, the clock trees and global
routing on trial lane views written from the lane's database after its clock
tree (lane run 14), on six threads. Their figures are estimates: the views
carry placement-estimated parasitics and the SRAMs' typical-only timing.

Clock tree
----------

The tree builder balances the spine's registers against the insertion delay
in the lane views. In run C6 the test clock muxes had been left by the
placer 60 to 300 um up the spine, so the clock reached them through four
wire buffers, and 21 delay buffers in series after the core mux brought the
spine's registers to the lanes' registers::

    clk: 5900 registers, min 710 ps, median 1,144 ps, max 1,184 ps (slow corner)
    u_lane_0/clk to u_lane_7/clk: 710 to 741 ps

With a tree of about 1.1 ns, the 5% derates alone open about 110 ps of hold
between an input port, whose budget counts from the registers' mean arrival,
and its register, and repair inserted 10,452 hold buffers before it reached
its buffer limit (RSZ-0060) in C6, and 20,054 in C8 with the limit raised.

From C7 the muxes are locked in the second row beside the clock pins after
global placement. The lanes' clock pins then arrived at 550 to 600 ps and the
spine's registers at a median of 1,049 ps.

Global route
------------

Run C8 left 1,963 overflowing routing cells, almost all at the spine's south
end (x = 140 to 180 um, y below 50 um), where the port registers and their
hold buffers gather::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1874580        182068            9.71%             3 /  0 / 202
    M3             2455108        950795           38.73%             0 /  7 / 230
    M4             1852485        102957            5.56%             5 /  0 / 304
    M5             1822677        495237           27.17%             0 /  6 / 328
    M6             3696645         25612            0.69%             5 /  0 / 472
    M7             6261749         87679            1.40%             0 /  6 / 427
    Total         17963244       1844348           10.27%            13 / 19 / 1963

Changes that followed
---------------------

- The kit's hold buffers (HB1xp67 to HB4xp67), which the mapping list bars
  with the other weak cells, are allowed in the cluster's repair after the
  tree, where each gives more delay than a BUFx2.
- The M8 and M9 mesh pitch becomes 26.16 um, nine to a lane pitch, so that
  every lane is fed at the same heights and the lane's IR sources are the
  same for all eight copies.
- Global routing continues past overflow into detailed routing.

Run C10: routed on the views of lane run 17
-------------------------------------------

Run C10 is the first cluster to be routed, with ``LANE_VIEW_STAGE=cts``: its
lane views come from lane run 17 after its clock tree, because the routed
lane was not ready. With the kit's hold buffers allowed, repair after the
tree inserted 3,612 hold buffers (20,054 in C8) and left setup at -406.9 ps
and hold at -37.3 ps in the flow's own view, with ``scan_en`` free.
Placement, after its repair, had been at +3.6 ps in the functional mode.
Global routing had no overflow (9.6% of the tracks used), and detailed
routing ended with no violation after 45 minutes on eight threads, at a
peak of 33.5 GB. The final report's own drop analysis, fed by the flow's
default sources, gave a worst drop of 66.6 mV on VDD; sign-off's IR check,
with its own sources, is the figure that counts.

The sign-off run of the cluster reads the hand-off views of the routed lane,
not the views that C10 was built on (see the runs table).
