# Lane floorplan settings

# Outline of 136 by 204 um
# The core stops two rows short of the north and south edges, so that the
# outer rails lie inside the die and get their vias to M5.
export DIE_AREA = 0 0 136.080 204.120
export CORE_AREA = 0 0.540 136.080 203.580

# Pins, scan swap, macros and power grid
export FOOTPRINT_TCL = $(LANE_FLOW)/io.tcl
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Power straps on M5, on the routing grid
export LANE_STRAP_PITCH = 5.376
export LANE_STRAP_OFFSET = 2.700

# Rows beside macros
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
