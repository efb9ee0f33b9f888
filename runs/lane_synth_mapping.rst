Lane synthesis: adder map and internal ABC pass
===============================================

The lane is synthesized with an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``. To check that choice, you can synthesize and place one
copy of the RTL both ways with the same floorplan and constraints. Both runs
below used the same RTL and an early copy of the functional constraints with
the same clocks, 30 ps of setup uncertainty and 5% derates.

The stock mapping (full and half adder cells, and Yosys's own ABC pass before
the final one) gave a placed lane 80 ps slower on the worst path and with
2.5 times the total negative slack, for the same cell area. The empty adder
map and ``-noabc`` therefore stay.

==============================  ================  ================
Placed lane                     stock mapping     empty adder map,
                                                  ``-noabc``
==============================  ================  ================
cells after synthesis           47,996            48,371
cells after placement           48,219            47,843
cell area (um2)                 7,568             7,562
SLVT share after placement      22.4 %            20.2 %
worst setup slack, SS (ps)      -114.4            -34.7
total negative slack (ps)       -830.1            -335.2
worst hold slack, FF (ps)       -12.9             -14.0
==============================  ================  ================

Note that the stock run used four threads and the other two, so global
placement differed in more than the netlist. Hold is not repaired before
clock tree synthesis, so both hold figures are expected.
