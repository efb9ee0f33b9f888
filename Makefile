# Maxixe-DICT implementation

FLOW_HOME ?= /opt/orfs/flow
, := ,
NUM_CORES ?= 8
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include flow/common/dont_use.mk
include flow/common/stages.mk
include flow/common/eco.mk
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
    flow/dict_lane/floorplan.tcl flow/dict_lane/io.tcl flow/dict_lane/pdn.tcl \
    flow/dict_lane/pdn_thin.tcl
lane_floorplan_COMMANDS = $(call orfs_make,lane) do-floorplan
$(eval $(call flow_stage,lane,floorplan,synth,$(lane_floorplan_FILES),$(lane_SETTINGS),lane_floorplan_COMMANDS))

# Floorplan checks: macros, supplies, constraints
lane_floorcheck_FILES = $(LANE_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/check_floorplan_stage.tcl
lane_floorcheck_COMMANDS = $(call orfs_run,lane,$(CURDIR)/flow/common/check_floorplan_stage.tcl,2_9_checks)
$(eval $(call flow_stage,lane,floorcheck,floorplan,$(lane_floorcheck_FILES),$(lane_SETTINGS),lane_floorcheck_COMMANDS))

# Placement: global, design repair, legalization, then setup repair
lane_place_COMMANDS = $(call orfs_make,lane) do-place && \
    $(call orfs_make,lane) do-3_6_place_repair_timing && \
    cp $(lane_RESULTS)/3_6_place_repair_timing.odb $(lane_RESULTS)/3_place.odb
$(eval $(call flow_stage,lane,place,floorcheck,$(LANE_SDC) $(lane_COMMON) flow/dict_lane/place.mk flow/dict_lane/place_regions.tcl flow/dict_lane/place_pocket.tcl \
    flow/common/connect_supplies.tcl,$(lane_SETTINGS),lane_place_COMMANDS))

# Scan chains stitched by location, one chain for each clock tree
LANE_SCAN_CHAINS = 0 clk 1 ring_clk
LANE_SCAN_SYNC = *_to_*.stage* *_to_*.data_out* rst_n_q* ring_rst_n_q*
lane_scan_COMMANDS = $(call orfs_run,lane,$(CURDIR)/flow/common/scan_stitch.tcl,3_7_scan_stitch) \
    STITCH_INPUT=$(lane_RESULTS)/3_6_place_repair_timing.odb STITCH_OUTPUT=$(lane_RESULTS)/3_place.odb \
    STITCH_ORDER=$(lane_WORK)/scan_chains.txt SCAN_CHAINS='$(LANE_SCAN_CHAINS)' SCAN_SYNC_PATTERNS='$(LANE_SCAN_SYNC)'
$(eval $(call flow_stage,lane,scan,place,$(LANE_SDC) flow/common/setup.tcl flow/common/scan_stitch.tcl,$(lane_SETTINGS) $(LANE_SCAN_CHAINS) $(LANE_SCAN_SYNC),lane_scan_COMMANDS))

# Placement checks and reports
lane_placecheck_FILES = $(LANE_SDC) flow/common/setup.tcl flow/common/checks.tcl flow/common/reports.tcl \
    flow/common/check_place_stage.tcl
lane_placecheck_COMMANDS = $(call orfs_run,lane,$(CURDIR)/flow/common/check_place_stage.tcl,3_9_checks)
$(eval $(call flow_stage,lane,placecheck,scan,$(lane_placecheck_FILES),$(lane_SETTINGS),lane_placecheck_COMMANDS))

# Clock trees, SRAM clock pins on the register tree, repair
lane_cts_COMMANDS = $(call orfs_make,lane) do-cts
$(eval $(call flow_stage,lane,cts,placecheck,$(LANE_SDC) $(lane_COMMON) flow/dict_lane/cts.mk \
    flow/common/cts_macros_off.tcl flow/common/cts_finish.tcl flow/common/sram_clocks.tcl flow/common/clock_leaves.tcl flow/common/clock_crossings.tcl flow/common/buffer_loads.tcl \
    flow/common/clock_gate_balance.tcl flow/common/scan_enable.tcl,$(lane_SETTINGS),lane_cts_COMMANDS))

# Global route, repair, then hold repair in scan shift
lane_grt_COMMANDS = $(call orfs_make,lane) do-grt && \
    $(call orfs_run,lane,$(CURDIR)/flow/dict_lane/route_repair.tcl,5_1_route_repair) && \
    $(call orfs_run,lane,$(CURDIR)/flow/common/shift_hold.tcl,5_1_shift_hold)
$(eval $(call flow_stage,lane,grt,cts,$(lane_COMMON) flow/dict_lane/route.mk flow/dict_lane/global_route.tcl \
    flow/dict_lane/route_repair.tcl flow/common/route_repair_start.tcl flow/common/route_repair_finish.tcl \
    flow/common/shift_hold.tcl constraints/dict_lane/shift.sdc \
    flow/common/slew_drivers.tcl flow/common/buffer_loads.tcl flow/common/scan_enable.tcl flow/common/hold_cells.tcl flow/common/connect_supplies.tcl,$(lane_SETTINGS),lane_grt_COMMANDS))

# Detailed route and fill cells
# Run 24's detailed route came down to 8 violations by iteration 30 and to
# 6 by iteration 40, all at the heap's and the index buffer's pin edges, and
# then spent about 20 minutes on each further iteration of the stubborn
# tiles. The route stops at iteration 30 and leaves what remains to the
# repair stage's detailed route and to sign-off's routing check.
lane_DRT_SETTINGS = DETAILED_ROUTE_END_ITERATION=30
lane_route_COMMANDS = $(call orfs_make,lane) $(lane_DRT_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
$(eval $(call flow_stage,lane,route,grt,$(lane_COMMON),$(lane_SETTINGS) $(lane_DRT_SETTINGS),lane_route_COMMANDS))

# Repair on the routed lane with extracted parasitics (flow/common/eco.mk)
# Hold keeps 5 ps for the difference between the lane timed alone and flat.
# Endpoints that hold repair leaves get the kit's smallest hold buffer, one
# at a time (flow/common/hold_cells.tcl). The detailed route ends at
# iteration 30 as the route stage does: in run 24 it was down to 6
# violations by iteration 20 and then spent more than ten minutes on
# iteration 41 alone.
lane_ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER_PERCENT=20 \
    ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L \
    ECO_HOLD_DELAY_CELL=HB1xp67_ASAP7_75t_L ECO_ROUTE_END_ITERATION=30
# Two functional rounds, the second on the first's extracted route, a
# round of hold repair in scan shift: no earlier stage of the lane repairs
# shift hold on routed wires (run 28: -3.5 ps at sign-off into a scan input),
# and a last functional round on the shift round's route. Each functional
# round times the nets that it changes on estimates, and its own route
# moves them: in lane run 35 the second round met setup at +0.58 ps before
# its route and left the merge unit's order[0] at -56.9 ps after it.
lane_ECO_ROUNDS = func func shift func
lane_eco_COMMANDS = $(call eco_commands,lane)
$(eval $(call flow_stage,lane,eco,route,$(ECO_FILES) constraints/dict_lane/shift.sdc,$(lane_SETTINGS) \
    $(lane_ECO_SETTINGS) ECO_ROUNDS='$(lane_ECO_ROUNDS)',lane_eco_COMMANDS))

# Metal fill, final database, netlist, parasitics and GDS
lane_final_COMMANDS = $(call orfs_make,lane) do-finish && $(call orfs_make,lane) do-gds
$(eval $(call flow_stage,lane,final,eco,$(lane_COMMON) flow/dict_lane/route.mk,$(lane_SETTINGS),lane_final_COMMANDS))

# Hand-off views of the routed lane: abstract LEF and Liberty at the slow,
# typical and fast corners, one session each, from the extracted parasitics
LANE_HANDOFF = $(lane_WORK)/handoff
lane_view = $(call orfs_make,lane) WORK_HOME=$(lane_WORK)/handoff_work CORNERS=$(2) \
    TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_VIEW=$(1) \
    LANE_ODB=$(lane_RESULTS)/6_final.odb LANE_SPEF=$(lane_RESULTS)/6_final.spef ABSTRACT_DIR=$(LANE_HANDOFF) \
    LANE_INPUT_SLEW_LIMIT=$(LANE_INPUT_SLEW_LIMIT) \
    run RUN_SCRIPT=$(CURDIR)/flow/dict_cluster/abstract.tcl RUN_LOG_NAME_STEM=handoff_$(1)
# Each data input of the views carries a slew limit in ps (see the script)
LANE_INPUT_SLEW_LIMIT = 100
lane_views_COMMANDS = $(call lane_view,slow,WC) && $(call lane_view,typical,TC) && $(call lane_view,fast,BC)
$(eval $(call flow_stage,lane,views,final,$(LANE_SDC) flow/dict_cluster/abstract.tcl,$(lane_SETTINGS) \
    LANE_INPUT_SLEW_LIMIT=$(LANE_INPUT_SLEW_LIMIT),lane_views_COMMANDS))

.PHONY: all lane-place clean-lane
all: lane-place

lane-place: lane-placecheck


clean-lane:
	rm -rf $(lane_WORK)

# Cluster level, on the lane's views
# Kit views that both layout pictures read
PICTURE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

include flow/dict_cluster/cluster.mk

# Checks of the project's own on netlists and layouts
include scripts/scan.mk
include scripts/sim.mk
include scripts/measure.mk
include flow/handoff.mk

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
	@$(call expect_failure,lane,sdc,$(lane_CASE),unmatched,$(lane_CASE_ODB) CASE_SDC=$(CURDIR)/tests/cases/flow_checks/flow_unmatched.sdc)
	@$(call expect_failure,lane,constrained,$(lane_CASE),unconstrained,$(lane_CASE_ODB) CASE_SDC=$(CURDIR)/tests/cases/flow_checks/flow_unconstrained.sdc)
	@$(call expect_failure,lane,macros,$(lane_CASE),macro_overlap,$(lane_CASE_ODB) CASE_TCL=$(CURDIR)/tests/cases/flow_checks/flow_macro_overlap.tcl)
	@$(call expect_failure,lane,supplies,$(lane_CASE),supply_open,$(lane_CASE_ODB) CASE_TCL=$(CURDIR)/tests/cases/flow_checks/flow_supply_open.tcl)
	@$(call orfs_run,lane,$(lane_CASE),case_floorplan_write) $(lane_CASE_ODB) \
	  CASE_TCL=$(CURDIR)/tests/cases/flow_checks/flow_floorplan_bad.tcl CASE_WRITE=$(lane_WORK)/case_floorplan_bad.odb \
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

# Collector grants against the fairness bound, and one run with the bound lowered
.PHONY: collector-bench
collector-bench:
	scripts/collector_bench.sh

# Repair stage rounds on a stand-in level: a stopped stage keeps the rounds
# that ended (scripts/eco_resume_test.sh), and the rules before round marks
# fail the test
.PHONY: eco-resume-test eco-resume-test-bad
eco-resume-test:
	scripts/eco_resume_test.sh
eco-resume-test-bad:
	@if scripts/eco_resume_test.sh tests/cases/eco_resume/eco_no_marks.mk; then \
	  echo "FAIL eco-resume-test-bad: the rules without round marks passed"; exit 1; \
	else echo "PASS eco-resume-test-bad: the rules without round marks fail the test"; fi

# Flow part of continuous integration
.PHONY: ci-flow
ci-flow: lane-check-floorplan lane-early flow-tests

# Constraints of the synthesized cluster, by the sign-off command
.PHONY: cluster-early
cluster-early: cluster-synth
	signoff run signoff/dict_cluster.toml --early $(cluster_RESULTS)/1_2_yosys.v $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Continuous integration
# Each step writes its log and result under build/ci. Steps that need the
# placed lane wait for it, and the others run beside the flow. Every flow step
# runs on CI_CORES threads, because the thread count is part of each stage's
# stamp. A failed step
# never stops the rest, and make ci fails at the end if any step failed.
CI_DIR = $(CURDIR)/build/ci
CI_CORES = 8
CI_STEPS = model cases net-width collector ir-sources scan-ports signoff-lane signoff-cluster lane-flow lane-floorplan lane-early \
    flow-tests cluster-early eco-resume

# Run one step
#   $(1) step, $(2) command, $(3) steps that must have passed first
ci_step = mkdir -p $(CI_DIR); \
  for need in $(3); do \
    if [ "$$(cat $(CI_DIR)/$$need.result 2>/dev/null)" != passed ]; then \
      echo "FAIL ci $(1): not run, because $$need did not pass"; echo failed > $(CI_DIR)/$(1).result; exit 0; \
    fi; \
  done; \
  echo "== ci $(1): $(2)"; \
  start=$$(date +%s); \
  if $(2) > $(CI_DIR)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  echo $$result > $(CI_DIR)/$(1).result; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$result = passed ]; then \
    echo "PASS ci $(1) ($$seconds s)"; \
  else \
    echo "FAIL ci $(1) ($$seconds s), last lines of build/ci/$(1).log:"; tail -n 15 $(CI_DIR)/$(1).log | sed 's/^/    /'; \
  fi

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -f $(CI_DIR)/*.result
	@echo "== ci: $(words $(CI_STEPS)) steps, flow on $(CI_CORES) threads"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 6 NUM_CORES=$(CI_CORES) $(addprefix ci-,$(CI_STEPS)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "failed: $$step"; \
	  fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Model, cases and elaboration
ci-model:
	@$(call ci_step,model,/usr/bin/python3 -m pytest -q model)
ci-cases: ci-model
	@$(call ci_step,cases,python3 model/make_cases.py --check)
ci-net-width: ci-cases
	@$(call ci_step,net-width,scripts/check_net_width.sh)
ci-collector:
	@$(call ci_step,collector,scripts/collector_bench.sh)
ci-ir-sources: ci-lane-flow
	@$(call ci_step,ir-sources,$(MAKE) -j 1 --no-print-directory lane-ir-sources-check lane-ir-sources-bad cluster-ir-sources-check,lane-flow)
ci-scan-ports: ci-cases
	@$(call ci_step,scan-ports,$(MAKE) -j 1 --no-print-directory scan-shift-ports scan-shift-ports-broken)

# Benches and mutants, by the sign-off command
ci-signoff-lane: ci-net-width
	@$(call ci_step,signoff-lane,signoff run signoff/dict_lane.toml --only lock$(,)design$(,)bench$(,)mutants$(,)coverage \
	  --out $(CI_DIR)/signoff-lane)
ci-signoff-cluster: ci-signoff-lane
	@$(call ci_step,signoff-cluster,signoff run signoff/dict_cluster.toml --only lock$(,)design$(,)bench$(,)mutants$(,)coverage \
	  --out $(CI_DIR)/signoff-cluster)

# Lane flow through placement with its checks, then the checks on its result
ci-lane-flow:
	@$(call ci_step,lane-flow,$(MAKE) --no-print-directory lane-place)
ci-lane-floorplan: ci-lane-flow
	@$(call ci_step,lane-floorplan,$(MAKE) --no-print-directory lane-check-floorplan,lane-flow)
ci-lane-early: ci-lane-flow
	@$(call ci_step,lane-early,$(MAKE) --no-print-directory lane-early SIGNOFF_OUT=$(CI_DIR)/signoff-lane-early,lane-flow)
ci-flow-tests: ci-lane-flow
	@$(call ci_step,flow-tests,$(MAKE) --no-print-directory flow-tests,lane-flow)

ci-eco-resume:
	@$(call ci_step,eco-resume,$(MAKE) -j 1 --no-print-directory eco-resume-test eco-resume-test-bad)

# Cluster synthesis on the lane's views, and its constraints
ci-cluster-early: ci-lane-flow
	@$(call ci_step,cluster-early,$(MAKE) --no-print-directory cluster-early LANE_VIEW_STAGE=place \
	  SIGNOFF_OUT=$(CI_DIR)/signoff-cluster-early,lane-flow)

# Picture of the placed lane
LANE_PICTURE_LEFS = $(PICTURE_KIT_LEFS) \
    $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64, \
      $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
.PHONY: lane-picture
lane-picture: lane-placecheck
	PICTURE_ODB=$(lane_RESULTS)/3_place.odb PICTURE_DEF=$(lane_WORK)/3_place.def \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/write_def.tcl
	klayout -zz -rd def_file=$(lane_WORK)/3_place.def -rd lefs="$(LANE_PICTURE_LEFS)" \
	  -rd image=$(CURDIR)/doc/images/lane_placed.png -rd width=300 -rd height=450 \
	  -r $(CURDIR)/flow/common/picture.py

# Full sign-off
# Every level is built to GDS, the sign-off command runs on each, and the
# project's own checks run on the final netlists and layouts. The cluster's
# sign-off reads the lane's report whatever its verdict, and the own checks
# read both levels' results, so the steps run in order: a build that fails
# stops the target, and a sign-off or check that fails lets the rest run and
# fails the target at the end. The lane's sign-off runs beside the cluster's
# build under make -j.
.PHONY: signoff signoff-lane signoff-cluster own-checks
signoff-lane: lane-final
	signoff run signoff/dict_lane.toml

signoff-cluster: cluster-gds lane-views
	signoff run signoff/dict_cluster.toml

own-checks: scan-shift-lane scan-shift-cluster reset-x-lane reset-x-cluster latency-cluster slvt-share outline \
    flat-timing ir-sum sram-pin-pads

signoff:
	@status=0; \
	$(MAKE) lane-final lane-views || exit 1; \
	$(MAKE) -k signoff-lane cluster-gds || status=1; \
	$(MAKE) cluster-gds || exit 1; \
	$(MAKE) signoff-cluster || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "== signoff: a sign-off run or an own check failed, see above"; fi; \
	exit $$status

# Lane power sources from the top's mesh
# The mesh settings are read from the cluster's flow files, and the lane's
# M5 supply pins from its floorplan.
mk_value = $(shell sed -n 's/^export $(1) = //p' $(2))
lane_ir_CLUSTER = flow/dict_cluster/config.mk
lane_ir_PINS = $(lane_WORK)/supply_pins.txt
lane_ir_PITCH = $(shell awk 'BEGIN { printf "%.3f", $(call mk_value,LANE_HEIGHT,$(lane_ir_CLUSTER)) + \
    $(call mk_value,LANE_CHANNEL,$(lane_ir_CLUSTER)) }')
lane_ir_ARGS = --config signoff/dict_lane.toml --core-bottom 0.540 --lane-pitch $(lane_ir_PITCH) \
    $(foreach name,MESH_PITCH MESH_OFFSET MESH_WIDTH MESH_SPACING LANE_WIDTH LANE_HEIGHT, \
      --$(subst _,-,$(shell echo $(name) | tr A-Z a-z)) $(call mk_value,$(name),$(lane_ir_CLUSTER))) \
    --lane-bottom $(call mk_value,CLUSTER_EDGE_Y,$(lane_ir_CLUSTER)) --pins $(lane_ir_PINS)
.PHONY: lane-ir-sources lane-ir-sources-check lane-ir-sources-bad lane-supply-pins
lane-supply-pins: lane-floorplan
	PINS_ODB=$(lane_RESULTS)/2_floorplan.odb PINS_OUT=$(lane_ir_PINS) \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/lane_supply_pins.tcl

lane-ir-sources: lane-supply-pins
	python3 scripts/lane_ir_sources.py $(lane_ir_ARGS)

lane-ir-sources-check: lane-supply-pins
	python3 scripts/lane_ir_sources.py $(lane_ir_ARGS) --check

# Cluster power sources at the chip's straps above the mesh
cluster_ir_SIZE = $(shell awk 'BEGIN { w = 2 * ($(call mk_value,CLUSTER_EDGE_X,$(lane_ir_CLUSTER)) + \
    $(call mk_value,LANE_WIDTH,$(lane_ir_CLUSTER))) + $(call mk_value,SPINE_WIDTH,$(lane_ir_CLUSTER)); \
    h = 2 * $(call mk_value,CLUSTER_EDGE_Y,$(lane_ir_CLUSTER)) + 4 * $(call mk_value,LANE_HEIGHT,$(lane_ir_CLUSTER)) + \
    3 * $(call mk_value,LANE_CHANNEL,$(lane_ir_CLUSTER)); printf "--die-width %.3f --die-height %.3f", w, h }')
cluster_ir_ARGS = --config signoff/dict_cluster.toml $(cluster_ir_SIZE) --core-bottom 0.540 \
    $(foreach name,MESH_PITCH MESH_OFFSET MESH_WIDTH MESH_SPACING, \
      --$(subst _,-,$(shell echo $(name) | tr A-Z a-z)) $(call mk_value,$(name),$(lane_ir_CLUSTER)))
.PHONY: cluster-ir-sources cluster-ir-sources-check
cluster-ir-sources:
	python3 scripts/cluster_ir_sources.py $(cluster_ir_ARGS)

cluster-ir-sources-check:
	python3 scripts/cluster_ir_sources.py $(cluster_ir_ARGS) --check

# A mesh pitch that does not divide the lane pitch must be refused
lane-ir-sources-bad: lane-supply-pins
	@if python3 scripts/lane_ir_sources.py $(subst --mesh-pitch $(call mk_value,MESH_PITCH,$(lane_ir_CLUSTER)),--mesh-pitch 20.000,$(lane_ir_ARGS)) --check; then \
	  echo "FAIL: a 20 um mesh pitch was accepted"; exit 1; \
	else \
	  echo "PASS: a 20 um mesh pitch is refused"; \
	fi

# Pictures of the routed layouts, from the final DEF and the LEF views
.PHONY: lane-routed-picture cluster-routed-picture
lane-routed-picture: lane-final
	klayout -zz -rd layout=$(lane_RESULTS)/6_final.def -rd lefs="$(LANE_PICTURE_LEFS)" -rd wires="M4 M5" \
	  -rd image=$(CURDIR)/doc/images/lane_routed.png -rd width=300 -rd height=450 \
	  -r $(CURDIR)/flow/common/layout_picture.py

cluster-routed-picture: cluster-final
	klayout -zz -rd layout=$(cluster_RESULTS)/6_final.def -rd lefs="$(CLUSTER_PICTURE_LEFS)" -rd wires="M5 M7" \
	  -rd image=$(CURDIR)/doc/images/cluster_routed.png -rd width=300 -rd height=780 \
	  -r $(CURDIR)/flow/common/layout_picture.py
