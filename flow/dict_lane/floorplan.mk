# Lane floorplan settings

# Outline of 154.7 by 231.9 um
# The derivation at RTL freeze is in the specification. The width is a
# multiple of 0.432 um, so it lies on both the site grid (0.054 um) and the
# M5 track grid (0.048 um), and mirrored copies keep their pins on tracks.
# The core stops two rows short of the north and south edges, so that the
# outer rails lie inside the die and get their vias to M5.
export DIE_AREA = 0 0 154.656 231.930
export CORE_AREA = 0 0.540 154.656 231.390

# Pins, scan swap, macros and power grid
export FOOTPRINT_TCL = $(LANE_FLOW)/io.tcl
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/pdn_thin.tcl

# Power straps on M5, on the routing grid
# Straps are at most 0.504 um wide, so that a via stack from the top's M8
# keeps its M6 and M7 pads under the 0.64 um width limit.
export LANE_STRAP_PITCH = 2.688
export LANE_STRAP_OFFSET = 2.700
export LANE_STRAP_WIDTH = 0.216
export LANE_MACRO_STRAP_WIDTH = 0.504
export LANE_MACRO_STRAP_PITCH = 1.344

# Rails under the wide straps keep a via stack to them within this distance
# of every point (flow/dict_lane/pdn_thin.tcl)
export LANE_RAIL_FEED_DISTANCE = 6.0

# Rows beside macros
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
