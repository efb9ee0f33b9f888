# Cluster flow targets

include $(CURDIR)/flow/dict_cluster/files.mk

cluster_CONFIG = $(CURDIR)/flow/dict_cluster/config.mk
cluster_WORK = $(CURDIR)/build/dict_cluster
cluster_RESULTS = $(cluster_WORK)/results/asap7/dict_cluster/base
cluster_ORFS_ARGS = CLUSTER_RTL='$(CLUSTER_RTL)' CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_LANE_VIEWS=$(CLUSTER_LANE_VIEWS)
cluster_SETTINGS = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
cluster_COMMON = flow/common/asap7.mk flow/common/dont_use.mk flow/dict_cluster/config.mk \
    flow/dict_cluster/files.mk

# Lane views from the lane's placed database
# LANE_VIEW_ODB names another lane database instead, and then the lane
# stages are not run.
ifeq ($(LANE_VIEW_ODB),)
cluster_LANE_ODB = $(lane_RESULTS)/3_place.odb
cluster_lane_HASH = $(lane_place_HASH)
cluster_lane_STAMP = $(lane_place_STAMP)
cluster_abstract_PREVIOUS = lane
cluster_abstract_FILES = $(LANE_SDC) flow/dict_cluster/abstract.tcl
else
cluster_LANE_ODB = $(abspath $(LANE_VIEW_ODB))
cluster_abstract_PREVIOUS =
cluster_abstract_FILES = $(LANE_SDC) flow/dict_cluster/abstract.tcl $(cluster_LANE_ODB)
endif
# One session per corner: slow (WC), typical (TC) and fast (BC)
cluster_abstract_VIEW = $(call orfs_make,lane) WORK_HOME=$(cluster_WORK)/abstract CORNERS=$(2) \
    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_VIEW=$(1) \
    LANE_ODB=$(cluster_LANE_ODB) ABSTRACT_DIR=$(CLUSTER_LANE_VIEWS) \
    run RUN_SCRIPT=$(CURDIR)/flow/dict_cluster/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)
cluster_abstract_COMMANDS = $(call cluster_abstract_VIEW,slow,WC) && $(call cluster_abstract_VIEW,typical,TC) && \
    $(call cluster_abstract_VIEW,fast,BC)
$(eval $(call flow_stage,cluster,abstract,$(cluster_abstract_PREVIOUS),$(cluster_abstract_FILES),$(cluster_SETTINGS),cluster_abstract_COMMANDS))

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
$(eval $(call flow_stage,cluster,place,floorcheck,$(CLUSTER_SDC) $(cluster_COMMON) flow/dict_cluster/page_bus.tcl \
    flow/common/connect_supplies.tcl,$(cluster_SETTINGS),cluster_place_COMMANDS))

# Placement checks and reports
cluster_placecheck_FILES = $(CLUSTER_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/reports.tcl \
    flow/common/check_place_stage.tcl
cluster_placecheck_COMMANDS = $(call orfs_run,cluster,$(CURDIR)/flow/common/check_place_stage.tcl,3_9_checks)
$(eval $(call flow_stage,cluster,placecheck,place,$(cluster_placecheck_FILES),$(cluster_SETTINGS),cluster_placecheck_COMMANDS))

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
