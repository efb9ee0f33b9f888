# Maxixe-DICT implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include flow/common/dont_use.mk
include flow/common/stages.mk
include flow/dict_lane/files.mk

# Lane level
lane_CONFIG = $(CURDIR)/flow/dict_lane/config.mk
lane_WORK = $(CURDIR)/build/dict_lane
lane_RESULTS = $(lane_WORK)/results/asap7/dict_lane/base
lane_ORFS_ARGS = LANE_RTL='$(LANE_RTL)' LANE_SDC=$(LANE_SDC)
lane_SETTINGS = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
lane_COMMON = flow/common/asap7.mk flow/common/dont_use.mk flow/dict_lane/config.mk flow/dict_lane/files.mk

# Synthesis
lane_synth_COMMANDS = $(call orfs_make,lane) do-yosys-canonicalize do-yosys do-1_synth
$(eval $(call flow_stage,lane,synth,,$(LANE_RTL) $(LANE_SDC) $(lane_COMMON) flow/dict_lane/synth.mk,$(lane_SETTINGS),lane_synth_COMMANDS))

# Floorplan, macros, taps, power grid and scan swap
lane_floorplan_FILES = $(LANE_SDC) $(lane_COMMON) flow/dict_lane/floorplan.mk flow/common/scan_swap.tcl \
    flow/dict_lane/floorplan.tcl flow/dict_lane/io.tcl flow/dict_lane/pdn.tcl
lane_floorplan_COMMANDS = $(call orfs_make,lane) do-floorplan
$(eval $(call flow_stage,lane,floorplan,synth,$(lane_floorplan_FILES),$(lane_SETTINGS),lane_floorplan_COMMANDS))

# Floorplan checks: macros, supplies, constraints
lane_floorcheck_FILES = $(LANE_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/check_floorplan_stage.tcl
lane_floorcheck_COMMANDS = $(call orfs_run,lane,$(CURDIR)/flow/common/check_floorplan_stage.tcl,2_9_checks)
$(eval $(call flow_stage,lane,floorcheck,floorplan,$(lane_floorcheck_FILES),$(lane_SETTINGS),lane_floorcheck_COMMANDS))

# Placement: global, repair and legalization
lane_place_COMMANDS = $(call orfs_make,lane) do-place
$(eval $(call flow_stage,lane,place,floorcheck,$(LANE_SDC) $(lane_COMMON) flow/dict_lane/place.mk \
    flow/common/connect_supplies.tcl,$(lane_SETTINGS),lane_place_COMMANDS))

# Placement checks and reports
lane_placecheck_FILES = $(LANE_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/reports.tcl \
    flow/common/check_place_stage.tcl
lane_placecheck_COMMANDS = $(call orfs_run,lane,$(CURDIR)/flow/common/check_place_stage.tcl,3_9_checks)
$(eval $(call flow_stage,lane,placecheck,place,$(lane_placecheck_FILES),$(lane_SETTINGS),lane_placecheck_COMMANDS))

.PHONY: all lane-place clean-lane
all: lane-place

lane-place: lane-placecheck

clean-lane:
	rm -rf $(lane_WORK)

# Bad inputs that the checks must reject
#   $(1) level, $(2) check, $(3) script, $(4) case name, $(5) settings
expect_failure = if $(call orfs_run,$(1),$(3),case_$(4)) $(5) > $($(1)_WORK)/case_$(4).log 2>&1; then \
    echo "FAIL: case $(4) passed"; exit 1; \
  elif grep -q "^FAIL $(2)" $($(1)_WORK)/case_$(4).log; then \
    echo "PASS: case $(4) is rejected by the $(2) check"; \
  else \
    echo "FAIL: case $(4) failed without a $(2) fault, see $($(1)_WORK)/case_$(4).log"; exit 1; \
  fi

lane_CASE = $(CURDIR)/flow/common/flow_case.tcl
lane_CASE_ODB = CASE_ODB=$(lane_RESULTS)/3_place.odb

.PHONY: flow-tests
flow-tests: lane-placecheck
	@$(call expect_failure,lane,sdc,$(lane_CASE),unmatched,$(lane_CASE_ODB) CASE_SDC=$(CURDIR)/tests/cases/flow_unmatched.sdc)
	@$(call expect_failure,lane,constrained,$(lane_CASE),unconstrained,$(lane_CASE_ODB) CASE_SDC=$(CURDIR)/tests/cases/flow_unconstrained.sdc)
	@$(call expect_failure,lane,macros,$(lane_CASE),macro_overlap,$(lane_CASE_ODB) CASE_TCL=$(CURDIR)/tests/cases/flow_macro_overlap.tcl)
	@$(call expect_failure,lane,supplies,$(lane_CASE),supply_open,$(lane_CASE_ODB) CASE_TCL=$(CURDIR)/tests/cases/flow_supply_open.tcl)
	@$(call orfs_run,lane,$(lane_CASE),case_floorplan_write) $(lane_CASE_ODB) \
	  CASE_TCL=$(CURDIR)/tests/cases/flow_floorplan_bad.tcl CASE_WRITE=$(lane_WORK)/case_floorplan_bad.odb \
	  > $(lane_WORK)/case_floorplan_write.log 2>&1
	@$(call expect_failure,lane,macros,$(CURDIR)/scripts/check_floorplan.tcl,floorplan_bad,CHECK_ODB=$(lane_WORK)/case_floorplan_bad.odb)
	@$(call expect_failure,lane,layers,$(CURDIR)/scripts/check_floorplan.tcl,settings_bad,CHECK_ODB=$(lane_RESULTS)/3_place.odb MAX_ROUTING_LAYER=M7)

# Floorplan and scan targets on the placed lane
.PHONY: lane-check-floorplan
lane-check-floorplan: lane-placecheck
	$(call orfs_run,lane,$(CURDIR)/scripts/check_floorplan.tcl,3_9_check_floorplan) \
	  CHECK_ODB=$(lane_RESULTS)/3_place.odb

# Constraints and taps of the placed lane, by the sign-off command
.PHONY: lane-early
lane-early: lane-placecheck
	signoff run signoff/dict_lane.toml --early $(lane_RESULTS)/3_place.odb $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Flow part of continuous integration
.PHONY: ci-flow
ci-flow: lane-check-floorplan lane-early flow-tests
