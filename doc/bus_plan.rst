====================
Maxixe-DICT bus plan
====================

Every bus of the cluster runs along the spine between the two lane columns, except the page bus, which
crosses each column from north to south. The lane pins face the spine on M4 (strings in the south half of
the lane, results in the north half, clocks, resets, ring and scan at mid height), so a bus leaves the
spine only for the last few micrometres to its pin. The top routes on M2 to M7 and keeps M8 and M9 for the
power mesh. M6 and M7 are free of power straps in the spine, so the long runs can use them, but the router
chooses the layers and the tables below give what it chose.

The registers on each bus and the latencies that they set are given in the *Maxixe-DICT specification*,
section Spine. This document gives where those registers sit and how each hop between them is built and
timed.

Routes and stations
===================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Bus
     - Registers in the top
     - Route
   * - Strings in
     - pin register, steer register, one station for pairs 1 to 3
     - From the ``str_in`` pins at the spine's south end to the pin registers, through the steering logic
       to the steer registers near the south end, then north along the spine to the station of each pair
       and across to the lane pins. Pair 0 is fed from the steer register.
   * - String credits
     - the same station, pin register
     - From each lane's ``str_in_credit`` pin back through its pair's station to the credit pin registers
       and the ``str_in_credit`` pins.
   * - Results out
     - one station for each pair, collector buffer, pin register
     - From each lane's result pins to its pair's station, south to the collector's buffer and its pin
       registers, and out at the ``res_out`` pins.
   * - Result credits
     - grant register, the same station
     - From the collector's grant register through the station to each lane's ``res_out_credit`` pin.
   * - Page bus
     - none (one register in each lane)
     - Straight down each column on M5: ``page_in`` pins on the north edge above the north lane, lane to
       lane across each channel, ``page_out`` pins on the south edge below the south lane. Bits 131:0 use
       the west column and bits 263:132 the east column. The nets are kept from buffering and repair.
   * - Ring
     - ring root, input and output register
     - From the ``ring_in`` pins to the root's input register, to E0, lane to lane up the east column,
       across the spine from E3 to W3, down the west column to W0, and back to the root's output register
       and the ``ring_out`` pins. No repeater is needed at 250 MHz.
   * - ``core_ready``
     - the ready register of the core reset tree
     - From the reset tree beside the south end to its pin.
   * - Clocks
     - none
     - ``clk`` and ``ring_clk`` pass the test clock muxes at the south end, then each tree runs up the spine
       to every lane's clock pin and to the spine's registers. ``scan_clk`` reaches both trees only through
       the muxes.
   * - Resets
     - 2-flop synchronizer, first and second tree stage of each domain
     - From the ``rst_n`` and ``ring_rst_n`` pins to their synchronizers at the south end, then through the
       two tree stages up the spine to each lane's ``rst_n`` and ``ring_rst_n`` pin.
   * - ``scan_en``
     - none
     - An unregistered buffer tree from the pin to every scan flop and clock gate of the spine and to each
       lane's ``scan_en`` pin.

Measured hops
=============

The tables below are written by ``make bus-plan`` (``scripts/bus_plan.tcl``), which traces every bus
through the routed cluster database and times it with the cluster's parasitics at the slow corner. The
figures come from cluster run E9 of release 1.0 on the outline of RTL freeze, with the views of lane run
25. Slack through a lane rests on its view and the typical-only SRAM model, so it is an estimate. Run
``make bus-plan
BUS_PLAN_RUN='run NAME'`` on the final database to regenerate them.

Each row is one hop, from a register group, a lane pin or the cluster pins to the next. The script follows
a bus through buffers and inverters only, so a hop that ends in logic (the steering, the collector, or the
synchronous reset gate in front of a station's control register) is shown as ``logic``, and its timing is
that of the worst path through the logic. The columns are as follows:

* Bits: the number of bits that take the hop.
* Buffers and inverters: the cells on the hop, added over every bit. The inverter in front of most lane
  pins is the output stage of the ``DFFHQN`` register, not a repeater.
* Wire per bit: the routed length per bit and its share on each layer.
* Far end: the mean position of the registers or pins that the hop reaches, and their range in y.
* Delay: the arrival at the far end less the clock arrival at the launching register, lane clock pin or
  port (for a port, its input delay is left out).
* Slack: the setup slack of the worst path through the hop at the slow corner, in the flow's own
  functional constraints, so ``scan_en`` is timed too.

.. include:: bus_plan_table.rst
