# Cluster flow targets

include $(CURDIR)/flow/dict_cluster/files.mk

cluster_CONFIG = $(CURDIR)/flow/dict_cluster/config.mk
cluster_WORK = $(CURDIR)/build/dict_cluster
cluster_RESULTS = $(cluster_WORK)/results/asap7/dict_cluster/base
cluster_ORFS_ARGS = CLUSTER_RTL='$(CLUSTER_RTL)' CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_LANE_VIEWS=$(CLUSTER_LANE_VIEWS) \
    CLUSTER_LANE_GDS=$(lane_RESULTS)/6_final.gds
cluster_SETTINGS = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
cluster_COMMON = flow/common/asap7.mk flow/common/dont_use.mk flow/dict_cluster/config.mk \
    flow/dict_cluster/files.mk

# Lane views
# LANE_VIEW_STAGE picks the lane database that the views come from: the
# routed lane (final, with its extracted parasitics), the lane after its
# clock tree (cts), or the placed lane (place, for continuous integration).
# LANE_VIEW_ODB names another lane database instead, and then the lane
# stages are not run.
LANE_VIEW_STAGE ?= final
ifeq ($(LANE_VIEW_ODB),)
cluster_LANE_ODB = $(lane_RESULTS)/$(lane_view_$(LANE_VIEW_STAGE)_ODB)
cluster_LANE_SPEF = $(if $(filter final,$(LANE_VIEW_STAGE)),$(lane_RESULTS)/6_final.spef)
cluster_lane_HASH = $(lane_$(lane_view_$(LANE_VIEW_STAGE)_STAGE)_HASH)
cluster_lane_STAMP = $(lane_$(lane_view_$(LANE_VIEW_STAGE)_STAGE)_STAMP)
cluster_abstract_PREVIOUS = lane
cluster_abstract_FILES = $(LANE_SDC) flow/dict_cluster/abstract.tcl
else
cluster_LANE_ODB = $(abspath $(LANE_VIEW_ODB))
cluster_LANE_SPEF =
cluster_abstract_PREVIOUS =
cluster_abstract_FILES = $(LANE_SDC) flow/dict_cluster/abstract.tcl $(cluster_LANE_ODB)
endif
lane_view_place_ODB = 3_place.odb
lane_view_place_STAGE = placecheck
lane_view_cts_ODB = 4_cts.odb
lane_view_cts_STAGE = cts
lane_view_final_ODB = 6_final.odb
lane_view_final_STAGE = final

# One session per corner: slow (WC), typical (TC) and fast (BC)
cluster_abstract_VIEW = $(call orfs_make,lane) WORK_HOME=$(cluster_WORK)/abstract CORNERS=$(2) \
    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_VIEW=$(1) \
    LANE_ODB=$(cluster_LANE_ODB) LANE_SPEF=$(cluster_LANE_SPEF) ABSTRACT_DIR=$(CLUSTER_LANE_VIEWS) \
    LANE_INPUT_SLEW_LIMIT=$(LANE_INPUT_SLEW_LIMIT) \
    run RUN_SCRIPT=$(CURDIR)/flow/dict_cluster/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)
cluster_abstract_COMMANDS = $(call cluster_abstract_VIEW,slow,WC) && $(call cluster_abstract_VIEW,typical,TC) && \
    $(call cluster_abstract_VIEW,fast,BC)
$(eval $(call flow_stage,cluster,abstract,$(cluster_abstract_PREVIOUS),$(cluster_abstract_FILES),$(cluster_SETTINGS) \
    LANE_INPUT_SLEW_LIMIT=$(LANE_INPUT_SLEW_LIMIT),cluster_abstract_COMMANDS))

# Synthesis of the spine, lanes as black boxes
cluster_synth_COMMANDS = $(call orfs_make,cluster) do-yosys-canonicalize do-yosys do-1_synth
$(eval $(call flow_stage,cluster,synth,abstract,$(CLUSTER_RTL) $(CLUSTER_SDC) $(cluster_COMMON),$(cluster_SETTINGS),cluster_synth_COMMANDS))

# Floorplan, lane placement, pins, taps, power grid and scan swap
cluster_floorplan_FILES = $(CLUSTER_SDC) $(cluster_COMMON) flow/common/scan_swap.tcl \
    flow/dict_cluster/lanes.tcl flow/dict_cluster/floorplan.tcl flow/dict_cluster/io.tcl \
    flow/dict_cluster/pdn.tcl
cluster_floorplan_COMMANDS = $(call orfs_make,cluster) do-floorplan
$(eval $(call flow_stage,cluster,floorplan,synth,$(cluster_floorplan_FILES),$(cluster_SETTINGS),cluster_floorplan_COMMANDS))

# Floorplan checks: macros, supplies, constraints
cluster_floorcheck_FILES = $(CLUSTER_SDC) flow/common/setup.tcl flow/common/checks.tcl \
    flow/common/check_floorplan_stage.tcl
cluster_floorcheck_COMMANDS = $(call orfs_run,cluster,$(CURDIR)/flow/common/check_floorplan_stage.tcl,2_9_checks)
$(eval $(call flow_stage,cluster,floorcheck,floorplan,$(cluster_floorcheck_FILES),$(cluster_SETTINGS),cluster_floorcheck_COMMANDS))

# Placement of the spine logic
cluster_place_COMMANDS = $(call orfs_make,cluster) do-place
$(eval $(call flow_stage,cluster,place,floorcheck,$(CLUSTER_SDC) $(cluster_COMMON) flow/dict_cluster/page_bus.tcl flow/dict_cluster/place_prepare.tcl \
    flow/dict_cluster/place_finish.tcl flow/dict_cluster/clock_muxes.tcl flow/common/connect_supplies.tcl,$(cluster_SETTINGS),cluster_place_COMMANDS))

# Spine scan chains stitched by location, one for each clock tree
# Chains 0 to 15 pass through the lanes, joined in the RTL.
CLUSTER_SCAN_CHAINS = 16 clk 17 ring_clk
CLUSTER_SCAN_SYNC = *u_synchronizer*
cluster_scan_COMMANDS = $(call orfs_run,cluster,$(CURDIR)/flow/common/scan_stitch.tcl,3_7_scan_stitch) \
    STITCH_INPUT=$(cluster_RESULTS)/3_5_place_dp.odb STITCH_OUTPUT=$(cluster_RESULTS)/3_place.odb \
    STITCH_ORDER=$(cluster_WORK)/scan_chains.txt SCAN_CHAINS='$(CLUSTER_SCAN_CHAINS)' \
    SCAN_SYNC_PATTERNS='$(CLUSTER_SCAN_SYNC)'
$(eval $(call flow_stage,cluster,scan,place,$(CLUSTER_SDC) flow/common/setup.tcl flow/common/scan_stitch.tcl,$(cluster_SETTINGS) $(CLUSTER_SCAN_CHAINS) $(CLUSTER_SCAN_SYNC),cluster_scan_COMMANDS))

# Placement checks and reports
cluster_placecheck_FILES = $(CLUSTER_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/reports.tcl \
    flow/common/check_place_stage.tcl
cluster_placecheck_COMMANDS = $(call orfs_run,cluster,$(CURDIR)/flow/common/check_place_stage.tcl,3_9_checks)
$(eval $(call flow_stage,cluster,placecheck,scan,$(cluster_placecheck_FILES),$(cluster_SETTINGS),cluster_placecheck_COMMANDS))

# Clock trees, balanced against the lanes' insertion delay, then repair
cluster_cts_COMMANDS = $(call orfs_make,cluster) do-cts
$(eval $(call flow_stage,cluster,cts,placecheck,$(CLUSTER_SDC) $(cluster_COMMON) flow/dict_cluster/cts.mk \
    flow/dict_cluster/cts_prepare.tcl flow/dict_cluster/cts_finish.tcl,$(cluster_SETTINGS),cluster_cts_COMMANDS))

# Global route, then repair on it with the trunk on its own layers
# Hold in scan shift is repaired in a session of its own (flow/common/shift_hold.tcl).
cluster_grt_COMMANDS = $(call orfs_make,cluster) do-grt && \
    $(call orfs_run,cluster,$(CURDIR)/flow/dict_cluster/route_repair.tcl,5_1_route_repair) && \
    $(call orfs_run,cluster,$(CURDIR)/flow/common/shift_hold.tcl,5_1_shift_hold)
$(eval $(call flow_stage,cluster,grt,cts,$(cluster_COMMON) flow/dict_cluster/route.mk flow/dict_cluster/trunk_guides.tcl \
    flow/dict_cluster/route_repair.tcl flow/dict_cluster/page_bus.tcl flow/common/route_repair_start.tcl \
    flow/common/route_repair_finish.tcl flow/common/shift_hold.tcl constraints/dict_cluster/shift.sdc \
    flow/common/hold_cells.tcl flow/common/connect_supplies.tcl,$(cluster_SETTINGS),cluster_grt_COMMANDS))

# Detailed route and fill cells, the trunk's wide wires drawn as shapes
cluster_route_COMMANDS = $(call orfs_make,cluster) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
$(eval $(call flow_stage,cluster,route,grt,$(cluster_COMMON) flow/dict_cluster/route.mk flow/dict_cluster/trunk_shapes.tcl,$(cluster_SETTINGS),cluster_route_COMMANDS))

# Repair on the routed cluster with extracted parasitics
# Run E9 met setup and hold at global route and missed both at sign-off:
# the extracted spine wires carry about a third more capacitance than the
# platform's layer values, and the mean arrivals of the rows' trees spread
# from 15 ps at global route to 35 ps once routed. The lane's repair stage
# runs on the cluster too, with the lane's margins (flow/common/eco.mk)
# except for hold, which is repaired to 8 ps. In E11 the open-nets stage
# after it routed clk_trunk_8 again, which delayed row 1's tree by 5.4 ps
# at FF, and u_collector/lane_bank[9], left by the repair at +5.7 ps, read
# -0.3 ps at sign-off.
cluster_ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_HOLD_BUFFER_PERCENT=20 \
    ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L \
    ECO_HOLD_DELAY_CELL=HB1xp67_ASAP7_75t_L ECO_ROUTE_END_ITERATION=30
# One functional round: hold in scan shift is met at sign-off without a round
# of its own (E12), and in E13 a second round stopped in hold repair with
# RSZ-0074, a net whose route from the first round's guides reached one of
# its two pins.
cluster_ECO_ROUNDS = func
cluster_eco_COMMANDS = $(call eco_commands,cluster)
$(eval $(call flow_stage,cluster,eco,route,$(ECO_FILES) flow/dict_cluster/route.mk flow/dict_cluster/trunk_guides.tcl,$(cluster_SETTINGS) \
    $(cluster_ECO_SETTINGS) ECO_ROUNDS='$(cluster_ECO_ROUNDS)',cluster_eco_COMMANDS))

# Metal fill, final database, netlist and parasitics
# The final report's drop analysis needs M8 and M9 resistance, which the
# hook gives.
cluster_final_COMMANDS = $(call orfs_make,cluster) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/dict_cluster/final_report.tcl \
    do-finish
$(eval $(call flow_stage,cluster,final,eco,$(cluster_COMMON) flow/dict_cluster/route.mk flow/dict_cluster/final_report.tcl,$(cluster_SETTINGS),cluster_final_COMMANDS))

# GDS with the lane's layout
# The merge reads the routed lane's GDS, whatever database the views came
# from.
cluster_gds_COMMANDS = $(call orfs_make,cluster) do-gds
$(eval $(call flow_stage,cluster,gds,final,$(cluster_COMMON),$(cluster_SETTINGS) $(lane_final_HASH),cluster_gds_COMMANDS))
$(cluster_gds_STAMP): | $(lane_final_STAMP)

# Global-route trial of the spine: overflow, slow-corner timing, picture
cluster_groute_COMMANDS = $(call orfs_run,cluster,$(CURDIR)/flow/dict_cluster/route_trial.tcl,5_0_route_trial)
$(eval $(call flow_stage,cluster,groute,placecheck,$(CLUSTER_SDC) flow/dict_cluster/route_trial.tcl,$(cluster_SETTINGS),cluster_groute_COMMANDS))

.PHONY: cluster-place cluster-trial clean-cluster
cluster-place: cluster-placecheck

cluster-trial: cluster-picture

clean-cluster:
	rm -rf $(cluster_WORK)

# Picture of the placed cluster
CLUSTER_PICTURE_LEFS = $(PICTURE_KIT_LEFS) $(CLUSTER_LANE_VIEWS)/dict_lane.lef
.PHONY: cluster-picture
cluster-picture: cluster-groute
	klayout -zz -rd def_file=$(cluster_RESULTS)/5_0_route_trial.def -rd lefs="$(CLUSTER_PICTURE_LEFS)" \
	  -rd image=$(CURDIR)/doc/images/cluster_placed.png -rd width=280 -rd height=720 \
	  -r $(CURDIR)/flow/common/picture.py
