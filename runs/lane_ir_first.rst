Lane static IR drop on run 19
=============================

Sign-off's ir check on the routed lane of run 19, with the workload's
activity, gave 5.66% (39.6 mV) on VDD and 5.49% (38.4 mV) on VSS against the
lane's share of 1%, both at the remap register file
(``u_back/u_remap/u_macro``, near 79.2, 210.3 um). The power was 102.9 mW,
of which 86.7 mW is SRAM: sign-off adds the ``macro_mw`` values of
``[power]`` (the specification's per-macro estimates) to each macro's own
Liberty power, about 2.98 mW for each kit SRAM and 5.84 mW for the
register file.

Where the drop is
-----------------

The drop was rebuilt from sign-off's ``ir/VDD.current.csv`` with the kit's
resistances and the grid's shapes from the database, taking each node's drop
as the least sum of current times resistance from a feed point. It matched
sign-off's voltages on 22,085 terminals to within -1.98 and +0.05 mV.

Almost all of it is in the connection of each macro to the M5 straps. The
remap register file (11.2 mA) is reached by one 0.12 um strap of each net,
so its current passes a 2-cut V4 via (5.9 ohm) and about 1 um of its own M4
pin bar (5.3 ohm)::

    Segment                       Resistance  Current  Drop
    M5 from feed point to bar     ~0          -        ~0
    V4, 2 cuts                    5.9 ohm     3.54 mA  20.9 mV
    M4 pin bar to its centre      5.3 ohm     3.54 mA  18.8 mV

The other macros read 5.7 to 16.5 mV, the V4 via and the M4 bar carrying
60 to 100% of it. Standard cells read 1.47 mV at the median and 7.41 mV at
the 99th percentile, most of it along M5 between feed rows. The row just
below the heap reads 14.8 mV: its top rail lies inside the grid's 1.0 um
macro halo but outside the 0.54 um row halo, so it has no via stack and is
fed along about 8 um of M1 and M2.

The power figure alone does not explain it. With ``macro_mw`` set so that
each macro's total is nearest the estimate (the 256x32 banks and the
register file then stay at their Liberty power, since ``macro_mw`` must be
above zero), and with Liberty's power alone, sign-off gave 4.22% on VDD and
4.09% on VSS, again at the register file.

Grid change for the next lane run
---------------------------------

A grid of its own for each macro type, with 0.792 um M5 straps at a 2.016 um
pitch over each macro (4, 8 or 16 pairs), a macro halo of 0.4 um (below the
row halo), and core straps of 0.216 um at half the present pitch (2.688 um),
gave 0.71% on VDD and 0.78% on VSS in the same resistor model at the full
102.9 mW. The model reproduced the present grid within 2.6% at the register
file. It was tried with pdngen alone on a copy of the floorplan database; no
flow run and no sign-off run has been made on it, and it needs the macro
straps promoted to pins after pdngen, the lane's IR source points taken from
the real M5 pin shapes, and a new pin band for the page bus, where the denser
straps leave less room. These figures are estimates.
