===================
Maxixe-DICT budgets
===================

The lane is hardened once and placed eight times, so its port budgets must hold for the worst copy. They are
set from the top's plan: every lane port is driven or captured by a register of the spine (a station, the
steer register, the collector, a reset tree stage or the ring root) or by the neighbouring lane, and the
lane and the top build their clock trees to one insertion delay. Both levels therefore count a budget from
the mean clock arrival at their own registers, and the two parts of a path add up to one cycle less the
30 ps setup uncertainty, which each level applies in its own timing.

The budgets are written into the lane's functional constraints, and the lane's sign-off configuration holds
them as its port limits.

Lane budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input (ps)
     - Output (ps)
     - Clock
   * - ``str_in_valid``, ``str_in_data``, ``res_out_credit``, ``rst_n``
     - 500
     -
     - ``clk``
   * - ``str_in_credit``, ``res_out_valid``, ``res_out_data``, ``res_out_kind``, ``res_out_last``,
       ``res_out_request``, ``res_out_release``
     -
     - 450
     - ``clk``
   * - ``page_in``, ``page_out``
     - 580
     - 480
     - ``clk``
   * - ``ring_in``, ``ring_out``, ``ring_rst_n``
     - 2,100
     - 2,100
     - ``ring_clk``
   * - ``scan_en``, ``scan_in[0]``, ``scan_out[0]``
     - 500
     - 450
     - ``clk``
   * - ``scan_en``, ``scan_in[1]``, ``scan_out[1]``
     - 2,100
     - 2,100
     - ``ring_clk``
   * - every port except the clocks, shift mode
     - 3,000
     - 3,000
     - ``scan_clk``

Every minimum delay is 0 except that of ``page_in``, which is -50 ps (see the page bus below). The lane
therefore repairs hold at its pins as if the top's register sat right at the pin. Each input is driven by a ``BUFx4_ASAP7_75t_L``, the top's last repeater, and each output sees 10 fF,
which covers the first repeater of the top and a short stub of wire to it.

The lane's timing views are written with ideal edges at its inputs, so every data input carries a slew
limit of 100 ps in them, which the cluster's repairs and its sign-off then hold. At the limit the lane's
first cell is slower than the view says, by about 20 ps for a ``HB4xp67_ASAP7_75t_L`` at SS, and flat
timing shows the rest.

How the budgets are set
=======================

Spine buses
-----------

The buses run north along the spine on M7 and M5 and turn into the lane pins on M6. From the south end to
the far pair the route is up to about 850 um. A station register splits the string route for pairs 1 to 3 and
the result route for every pair, but the top decides where it sits, so each lane budget is set to carry the whole 850 um in one cycle.

The delay of such a route was timed in OpenSTA at the slow corner with the 5% derates, for a
``DFFHQNx2_ASAP7_75t_L`` launch, ``BUFx12f_ASAP7_75t_L`` repeaters, and the mean resistance and
capacitance of M5 and M7 from the platform (15.9 ohm/um, 0.159 fF/um), with each wire segment distributed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Route (um)
     - Repeaters
     - Arrival at the lane pin (ps)
   * - 425
     - 3
     - 253
   * - 520
     - 3
     - 294
   * - 650
     - 4
     - 353
   * - 850
     - 5
     - 445

An input arrival of 445 ps, including 72 ps of register clock-to-output, is rounded up to an input budget of
500 ps. This leaves 55 ps for detours around the lanes' power via stacks. The lane then has 413 ps from the
pin to its input register. The synthesized lane uses about 20 ps of that, because every input is registered
before use.

In the other direction the path runs from the top's first repeater through 850 um of wire to a station
register, 409 ps, plus 18 ps of setup time, so 427 ps. The output budget is 450 ps, and the lane has 463 ps
from its clock to the pin. The synthesized lane uses about 120 ps, because every output comes straight from a
register.

Page bus
--------

The page bus passes through one register in each lane, and its pins are at the same x on the north and
south edges, so between two lanes of a column only the 12 um channel separates an output pin from the next
input pin. The cluster's own budgets are 520 ps in and 470 ps out. The lane adds 10 ps to its output budget
for the wire between a lane pin and the nearest cluster pin, which gives 480 ps out. Its input budget is
580 ps, the cluster's 520 ps, 10 ps of wire and 50 ps for the sign-off's derate, as explained below.

Between two lanes, the upper lane's output arrives at most 913 - 480 = 433 ps after the clock, plus a few
picoseconds in the channel, and the lower lane accepts it up to 580 ps. The budgets therefore agree with
about 140 ps to spare.

A minimum of 0 ps on ``page_in`` is too tight for the two north lanes, which take the bus straight from
the cluster pins. The cluster's input budget counts from the spine's mean register arrival, and the trunk
balances the spine's registers to the lanes' only at SS. At FF the spine's delay chains shrink more than
the lane's insertion, and in cluster runs E6 and E7 the spine's registers were clocked about 46 ps before
the lanes' (run record *Cluster runs E6 to E8*). Those inputs then missed hold by up to 36 ps, and delay
cells at the cluster level ran out of setup slack at -18.9 ps. The lane's ``page_in`` minimum is therefore
-50 ps, which puts that delay inside the lane, ahead of its page registers. Lane run 25 is the first built
with it.

A 10 ps allowance on ``page_in`` did not hold in the cluster's sign-off, with its 5% derates. There the
input budget counts from the late arrival of the spine's reference register (791 ps at SS in cluster run
E10, against 757 ps without the derate), while the lane's view carries the lane's own insertion without
it. The north lanes' ``page_in`` missed by up to 39.6 ps in E10 and 45.6 ps in E11, so the lane's budget
went from 530 ps to 580 ps for lane run 28.

The window that this leaves inside the lane is narrow. Both budgets count from the arrival of the lane's
mean register, and with the 5% derates the page registers' clock arrives about 53 ps before that reference
for setup at SS and about 39 ps after it for hold at FF (lane run 28). A ``page_in`` path must therefore
take at least about 90 ps at FF and at most about 255 ps at SS. Hold repair that times new nets without
their parasitics overshoots that window easily: in lane run 27, ``page_in[82]`` passed six hold buffers
(310 ps at SS) and missed setup by 14.3 ps with 64.1 ps of hold slack at FF, and in lane run 28 five delay
cells on ``page_in[106]`` left it 47.8 ps short of setup with 66.7 ps of hold slack. The tree stage
therefore leaves ``page_in`` hold to the repair after global routing, and the repair stage on the routed
lane takes hold buffers out again where setup misses and hold allows (``hold_buffers_remove`` in
``flow/common/hold_trim.tcl``).

Ring
----

Each lane's ring output feeds the next lane's ring input. The longest hop is the 216 um between pairs, or the
crossing of the 90 um spine from E3 to W3. With 2,100 ps on both sides, the two budgets add up to 4,200 ps,
which leaves 230 ps for a hop against the 3,970 ps that a ``ring_clk`` cycle offers. At the root, the
cluster's 1,800 ps ring budget and one register with a short route to E0 and from W0 fit easily.

Resets
------

The lane's ``rst_n`` and ``ring_rst_n`` come from the second stage of the spine's reset trees, which sit
beside the stations, so they take the budgets of the strings and the ring. The cluster's reset pins are
asynchronous: each is bounded to one period of its own clock from the pin to its synchronizer, and has no
hold check.

Scan
----

In functional operation ``scan_en`` is held at 0 at sign-off. The flow times it against both clocks with the
lane budgets above, so that it buffers the enable tree and repairs hold on the shift paths. Chain 0 runs on
the ``clk`` tree and chain 1 on the ``ring_clk`` tree, so each chain end takes the budget of its own clock.
In shift mode ``scan_clk`` reaches the lane on ``clk`` and ``ring_clk``, and every port has 30% of the
10 ns scan period.

Budgets against flat timing
===========================

The lane is signed off alone against the budgets above, with the top's registers standing in as ideal
delays at its pins. Flat timing reads both levels' final netlists and extracted parasitics, with eight
copies of the lane, so it shows whether the split of each cycle holds in the real layout. Both must be
taken from the same commit, because a budget that the lane meets can still fail in the flat view when the
top uses more than its share.

``make flat-timing`` (``scripts/flat_timing.tcl``) gives the worst setup and hold slack of the whole
cluster and the worst paths across a lane edge, but not the slack of each interface. ``make
flat-interfaces`` (``scripts/flat_interfaces.tcl``) reads the same inputs and prints, for each lane and
each interface, the worst slack of the paths through that lane's pins, setup at SS and hold at FF. The
lane's own port slack comes from its sign-off run.

In the flat view the lanes' registers are leaf cells, nine tenths of the cluster's, and at FF they see the
clock about 46 ps after the spine's. Both scripts therefore count the cluster's port budgets from the
register nearest the mean arrival at the spine's registers alone, as the cluster's sign-off does, print that
register with its arrival and both means, and fail if any budget counts from a register inside a lane. The
figures below predate this, so their cluster port paths were judged against the mean of all registers.

The figures below are from release 1.0: the lane column from the sign-off of lane run 25, the flat
columns from ``make flat-interfaces`` on cluster run E9 with lane run 25, both at commit d63862c. Neither
level is signed off, and every slack through a lane's SRAMs rests on their typical-only model, so the
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Interface
     - Lane budget in / out (ps)
     - Lane port slack at sign-off, setup at SS / hold at FF (ps)
     - Flat setup at SS, worst lane (ps)
     - Flat hold at FF, worst lane (ps)
     - Worst lanes
   * - Strings in
     - 500 /
     - 80.1 / 31.3
     - -42.3
     - 59.3
     - E3 at SS, E1 at FF
   * - String credits
     - / 450
     - 309.6 / 59.8
     - 365.2
     - 41.4
     - E3 at SS, E0 at FF
   * - Results out
     - / 450
     - 116.4 / 40.7
     - 89.3
     - -10.4
     - E3 at SS, E1 at FF
   * - Result credits
     - 500 /
     - 136.9 / 26.9
     - 271.0
     - 57.4
     - E3 at SS, W1 at FF
   * - ``page_in``
     - 530 /
     - -12.3 / 12.7
     - -60.1
     - 28.0
     - E3 at SS, W3 at FF
   * - ``page_out``
     - / 480
     - 135.4 / 48.2
     - 121.8
     - 60.8
     - W0 at SS, E0 at FF
   * - ``ring_in``
     - 2,100 /
     - 1,669.8 / 17.4
     - 3,167.0
     - 64.3
     - W1 at SS, E0 at FF
   * - ``ring_out``
     - / 2,100
     - 1,622.5 / 41.1
     - 3,167.0
     - 22.1
     - W2 at SS, W0 at FF
   * - Resets
     - 500 or 2,100 /
     - 114.0 / 22.3
     - 456.0
     - 57.0
     - W0 at SS, W3 at FF

The flat setup misses are at the north pair. The strings of E3 and W3 miss by up to 42 ps on the paths through
their ``str_in`` pins, and ``page_in`` of E3 and W3 by up to 60 ps, where the bus comes
straight from the cluster pins against a budget counted from the spine's registers, which see the clock
later than the lanes' registers. The lane alone misses ``page_in`` by 12.3 ps, after the delay that it puts
ahead of its page registers to hold the bus 50 ps before its clock. The one flat hold miss is the results of
E1 by 10.4 ps. Every other interface meets its budget in both views.
