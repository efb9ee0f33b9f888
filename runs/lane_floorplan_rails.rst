Lane floorplan: south rail without vias
=======================================

The first lane floorplan had its core on the die edge, so that macros could sit
flush with the outline. The floorplan check stopped it on the supply grid:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (27.216um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_1_4534/VSS at location (25.002um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL supplies: check_power_grid -net VSS: PSM-0069

The south rail lies on the row boundary at y = 0, half outside the die. pdngen
leaves out the via stacks that would cross the die edge, so the rail, the taps
and the end caps of the first row were joined to nothing.

The core now stops two rows (0.54 um) inside the die at the north and south
edges, and the macros sit flush with the core instead of the die. The same
check then passed. The run also showed that unplaced tie cells fail
``check_power_grid`` at the floorplan stage, so the floorplan check uses its
``-floorplanning`` option and the placement check the full one.

This run used a scratch netlist with the lane's ports and its twelve macros,
made while the lane RTL did not yet elaborate. The netlist played no other part.

========================  ==================  ==================
Check                     Core on die edge    Core 0.54 um inside
========================  ==================  ==================
supplies (VSS)            fail, row 0 open    pass
supplies (VDD)            pass                pass
========================  ==================  ==================
