# dict_cluster implementation settings

include $(dir $(lastword $(MAKEFILE_LIST)))files.mk
include $(CLUSTER_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = dict_cluster
export DESIGN_NICKNAME = dict_cluster
export VERILOG_FILES = $(CLUSTER_RTL)
export SDC_FILE = $(CLUSTER_SDC)
export CLUSTER_FLOW = $(CLUSTER_ROOT)/flow/dict_cluster
export COMMON_FLOW = $(CLUSTER_ROOT)/flow/common
export SCAN_ENABLE_PORT = scan_en

# Lane views in place of the SRAMs
# Each corner reads the lane view written at that corner alone.
export ADDITIONAL_LEFS = $(CLUSTER_LANE_VIEWS)/dict_lane.lef
export ADDITIONAL_LIBS = $(CLUSTER_LANE_VIEWS)/dict_lane_slow.lib
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_LANE_VIEWS)/dict_lane_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_LANE_VIEWS)/dict_lane_fast.lib

# Routing layers: M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7

# Outline: two columns of four lanes about the spine
# SPINE_WIDTH is an odd multiple of 0.024 um and LANE_WIDTH a multiple of
# 0.432 um, so that the east lanes (R0) and the west lanes (MY) both have
# their page pins on M5 tracks. Global routing of the placed spine showed
# no overflow at 90 um or at 60 um, with the lane buses on M2 to M5 and M6
# and M7 almost free, so the narrower spine is used and the upper layers
# stay in reserve. A 9.99 um channel puts the lane pitch at 241.92 um, a
# multiple of 2.16 um, so every lane origin is on both the rows and the M4
# tracks, within the 12 um limit.
export LANE_WIDTH = 154.656
export LANE_HEIGHT = 231.930
export SPINE_WIDTH = 60.024
export LANE_CHANNEL = 9.990
export CLUSTER_EDGE_X = 1.128
export CLUSTER_EDGE_Y = 4.320
CLUSTER_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * ($(CLUSTER_EDGE_X) + $(LANE_WIDTH)) + $(SPINE_WIDTH) }')
CLUSTER_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", 2 * $(CLUSTER_EDGE_Y) + 4 * $(LANE_HEIGHT) + 3 * $(LANE_CHANNEL) }')
export DIE_AREA = 0 0 $(CLUSTER_WIDTH) $(CLUSTER_HEIGHT)
# The core stops two rows short of the north and south edges, so that the
# outer rails lie inside the die and keep their vias.
CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", $(CLUSTER_HEIGHT) - 0.540 }')
export CORE_AREA = 0 0.540 $(CLUSTER_WIDTH) $(CORE_TOP)
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/io.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl

# Rows beside the lanes
export MACRO_ROWS_HALO_X = 0.540
export MACRO_ROWS_HALO_Y = 0.540

# Power grid
# M8 and M9 straps of each rail every 13.44 um, VSS and VDD half a pitch
# apart. Eighteen pitches make one lane pitch, so the chip's Pad straps, over
# every second strap of a rail, cross every lane at the same heights. At
# 26.88 um the Pad phase alternated from lane to lane, and half the lanes had
# an unfed strap nearest their pins' middle (cluster run E9: 4.78%). The
# offset puts a Pad-fed strap of each rail 3.36 um from the lanes' mid-height.
# It is the centre of the first VSS strap above the core's south edge. The
# spine's M5 straps are twice as dense as the mesh needs, because the clock
# trunk's large buffers along the spine draw their current through the M2
# rails between them.
export MESH_PITCH = 13.440
export MESH_OFFSET = 15.586
export MESH_WIDTH = 1.600
export MESH_SPACING = 5.120
export SPINE_STRAP_PITCH = 5.376
export SPINE_STRAP_OFFSET = 2.700
# Via stacks from M8 down to M5 take at most 8 rows and 2 columns of cuts,
# which keeps their M6 pads 0.614 um tall and their M7 pads at most
# 0.112 um wide, within the 0.64 um that both layers allow and off the even
# multiples of 0.064 um that they forbid.
export STACK_ROWS = 8
export STACK_COLUMNS = 2

# Placement
# The spine logic fills a few percent of the free rows, so the target
# density only limits how tightly it packs near the lane pins.
export PLACE_DENSITY = 0.40
export TNS_END_PERCENT = 100

# Keep design repair 25% under the slew limit
# Repair at placement sees estimated wires, and no repair_design runs after
# routing. In C11 a scan enable buffer placed then drove 130 pins and reached
# 0.585 ns at the slow corner once routed, against 0.32 ns.
export SLEW_MARGIN = 25

# The page bus has no logic in the top: each pin connects straight to the
# lane pin above or below it, page_out through its port buffer, and repair
# leaves its nets alone (place_prepare.tcl, place_finish.tcl). The reset
# synchronizers are locked beside their pins before global placement, which
# then places the reset tree from there. The collector's
# result registers are held within CLUSTER_RESULT_ROWS_HEIGHT (um) of the
# south edge, where their ports are, during global placement only.
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place_prepare.tcl
export CLUSTER_RESULT_ROWS_HEIGHT = 40
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place_finish.tcl
# test_mode's port buffer, inserted after global placement
export CLUSTER_TEST_MODE_BUFFER = BUFx4_ASAP7_75t_L

# Cells added by repair get their supplies
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

include $(CLUSTER_FLOW)/cts.mk
include $(CLUSTER_FLOW)/route.mk
