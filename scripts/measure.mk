# Layout figures of the project's own

FLOW_HOME ?= /opt/orfs/flow
MEASURE_BUILD ?= $(CURDIR)/build/measure
MEASURE_THREADS ?= 2
MEASURE_CASES = $(MEASURE_BUILD)/cases
MEASURE_OPENROAD = openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_STA = sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit

# Final results of both levels
MEASURE_LANE_RESULTS ?= $(CURDIR)/build/dict_lane/results/asap7/dict_lane/base
MEASURE_CLUSTER_RESULTS ?= $(CURDIR)/build/dict_cluster/results/asap7/dict_cluster/base
MEASURE_LANE_ODB ?= $(MEASURE_LANE_RESULTS)/6_final.odb
MEASURE_LANE_NETLIST ?= $(MEASURE_LANE_RESULTS)/6_final.v
MEASURE_LANE_SPEF ?= $(MEASURE_LANE_RESULTS)/6_final.spef
MEASURE_CLUSTER_ODB ?= $(MEASURE_CLUSTER_RESULTS)/6_final.odb
MEASURE_CLUSTER_NETLIST ?= $(MEASURE_CLUSTER_RESULTS)/6_final.v
MEASURE_CLUSTER_SPEF ?= $(MEASURE_CLUSTER_RESULTS)/6_final.spef

# Sign-off reports with the IR figures
MEASURE_LANE_REPORT ?= $(CURDIR)/build/signoff/dict_lane/report.json
MEASURE_CLUSTER_REPORT ?= $(CURDIR)/build/signoff/dict_cluster/report.json

# Kit libraries at one corner, LVT and SLVT, with the SRAMs' typical views
#   $(1) SS or FF
MEASURE_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_SRAM_LIBERTY = $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64, \
    $(MEASURE_KIT_LIB)/$(macro).lib)
measure_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib,$(MEASURE_KIT_LIB)/asap7sc7p5t_$(group))) $(MEASURE_SRAM_LIBERTY)
MEASURE_SLOW_LIBERTY ?= $(call measure_liberty,SS)
MEASURE_FAST_LIBERTY ?= $(call measure_liberty,FF)

.PHONY: slvt-share outline ir-sum flat-timing sram-pin-pads measure-bad

# SLVT share of each level
slvt-share:
	MEASURE_LANE_ODB=$(MEASURE_LANE_ODB) MEASURE_CLUSTER_ODB=$(MEASURE_CLUSTER_ODB) \
	  $(MEASURE_OPENROAD) $(CURDIR)/scripts/slvt_share.tcl

# Lane utilization and outline, cluster channels and mirroring
outline:
	MEASURE_LANE_ODB=$(MEASURE_LANE_ODB) MEASURE_CLUSTER_ODB=$(MEASURE_CLUSTER_ODB) \
	  $(MEASURE_OPENROAD) $(CURDIR)/scripts/check_outline.tcl

# Static IR drop of both levels added
ir-sum:
	python3 $(CURDIR)/scripts/ir_sum.py --lane $(MEASURE_LANE_REPORT) --cluster $(MEASURE_CLUSTER_REPORT)

# Flat timing of the cluster with its lanes
#   $(1) corner (slow or fast), $(2) Liberty files, $(3) lane SPEF,
#   $(4) constraints, the cluster's functional ones if empty
measure_flat = FLAT_CORNER=$(1) FLAT_LIBERTY='$(strip $(2))' FLAT_REPORTS=$(MEASURE_BUILD)/flat \
    FLAT_TOP=dict_cluster FLAT_NETLISTS='$(MEASURE_CLUSTER_NETLIST) $(MEASURE_LANE_NETLIST)' \
    FLAT_SDC=$(or $(4),$(CURDIR)/constraints/dict_cluster/func.sdc) FLAT_SPEF=$(MEASURE_CLUSTER_SPEF) \
    FLAT_BLOCK=dict_lane FLAT_BLOCK_COUNT=8 FLAT_BLOCK_SPEF=$(3) \
    $(MEASURE_STA) $(CURDIR)/scripts/flat_timing.tcl

# Both sessions run, and the target fails if either fails.
flat-timing:
	@echo "== flat timing, setup at the slow corner"; \
	$(call measure_flat,slow,$(MEASURE_SLOW_LIBERTY),$(MEASURE_LANE_SPEF)); slow=$$?; \
	echo "== flat timing, hold at the fast corner"; \
	$(call measure_flat,fast,$(MEASURE_FAST_LIBERTY),$(MEASURE_LANE_SPEF)); fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# M4 width rule on the lane with its SRAM pins drawn, and without them
# The cluster's DRC draws no pins of the SRAMs inside a hardened lane, so a
# via pad that lies on a pin only in part stands alone there. Until lane run
# 28 the macro straps ended over the register file's bars and left 36 such
# pads in each lane; the run without pins shows the lane as the cluster's
# DRC sees it.
MEASURE_LANE_GDS ?= $(MEASURE_LANE_RESULTS)/6_final.gds
PYTHON_EXE ?= python3
measure_pads = $(PYTHON_EXE) $(CURDIR)/scripts/sram_pin_pads.py --gds $(MEASURE_LANE_GDS) \
    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
sram-pin-pads:
	@echo "== SRAM pin pads of the lane, with the pins and without them"
	@$(measure_pads) --work $(MEASURE_BUILD)/sram_pin_pads
	@$(measure_pads) --work $(MEASURE_BUILD)/sram_pin_pads_without --no-pins

# Bad inputs that the scripts must reject
# The layout cases start from the newest lane database that exists.
MEASURE_CASE_LANE_ODB ?= $(firstword $(wildcard $(MEASURE_LANE_RESULTS)/6_final.odb \
    $(MEASURE_LANE_RESULTS)/4_cts.odb $(MEASURE_LANE_RESULTS)/3_place.odb))
MEASURE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MEASURE_CASE_TCL = $(CURDIR)/tests/cases/measure

#   $(1) case, $(2) pattern that the log must hold, $(3) command
measure_expect = mkdir -p $(MEASURE_CASES); echo "== measure-bad $(1)"; \
  if $(3) > $(MEASURE_CASES)/$(1).log 2>&1; then \
    echo "FAIL: case $(1) passed, see $(MEASURE_CASES)/$(1).log"; exit 1; \
  elif grep -Eq '$(2)' $(MEASURE_CASES)/$(1).log; then \
    echo "PASS: case $(1) is rejected:"; grep -E '$(2)' $(MEASURE_CASES)/$(1).log | head -n 3 | sed 's/^/    /'; \
  else \
    echo "FAIL: case $(1) failed without '$(2)', see $(MEASURE_CASES)/$(1).log"; exit 1; \
  fi

.PHONY: measure-bad-cases measure-bad-slvt measure-bad-outline measure-bad-ir measure-bad-flat measure-bad-pads
measure-bad: measure-bad-slvt measure-bad-outline measure-bad-ir measure-bad-flat measure-bad-pads

# Write the bad databases
measure-bad-cases:
	@if [ -z "$(MEASURE_CASE_LANE_ODB)" ]; then echo "FAIL measure-bad: no lane database in $(MEASURE_LANE_RESULTS)"; exit 1; fi
	@mkdir -p $(MEASURE_CASES)
	@echo "== measure-bad: cases from $(MEASURE_CASE_LANE_ODB)"
	@echo "writing lane_slvt_bad.odb, lane_outline_bad.odb, dict_lane.lef and cluster_bad.odb"
	@CASE_INPUT=$(MEASURE_CASE_LANE_ODB) CASE_OUTPUT=$(MEASURE_CASES)/lane_slvt_bad.odb \
	  $(MEASURE_OPENROAD) $(MEASURE_CASE_TCL)/lane_slvt_bad.tcl > $(MEASURE_CASES)/lane_slvt_bad.write.log 2>&1
	@CASE_INPUT=$(MEASURE_CASE_LANE_ODB) CASE_OUTPUT=$(MEASURE_CASES)/lane_outline_bad.odb \
	  $(MEASURE_OPENROAD) $(MEASURE_CASE_TCL)/lane_outline_bad.tcl > $(MEASURE_CASES)/lane_outline_bad.write.log 2>&1
	@CASE_INPUT=$(MEASURE_CASE_LANE_ODB) CASE_OUTPUT=$(MEASURE_CASES)/dict_lane.lef \
	  $(MEASURE_OPENROAD) $(MEASURE_CASE_TCL)/lane_abstract.tcl > $(MEASURE_CASES)/lane_abstract.write.log 2>&1
	@CASE_TECH_LEF=$(MEASURE_TECH_LEF) CASE_LANE_LEF=$(MEASURE_CASES)/dict_lane.lef \
	  CASE_OUTPUT=$(MEASURE_CASES)/cluster_bad.odb \
	  $(MEASURE_OPENROAD) $(MEASURE_CASE_TCL)/cluster_bad.tcl > $(MEASURE_CASES)/cluster_bad.write.log 2>&1

measure-bad-slvt: measure-bad-cases
	@$(call measure_expect,slvt,^FAIL slvt dict_lane:,MEASURE_LANE_ODB=$(MEASURE_CASES)/lane_slvt_bad.odb \
	  MEASURE_CLUSTER_ODB=$(MEASURE_CASES)/cluster_bad.odb $(MEASURE_OPENROAD) $(CURDIR)/scripts/slvt_share.tcl)

measure-bad-outline: measure-bad-cases
	@$(call measure_expect,outline_lane,^FAIL ratio:,MEASURE_LANE_ODB=$(MEASURE_CASES)/lane_outline_bad.odb \
	  MEASURE_CLUSTER_ODB=$(MEASURE_CASES)/cluster_bad.odb $(MEASURE_OPENROAD) $(CURDIR)/scripts/check_outline.tcl)
	@$(call measure_expect,outline_channels,^FAIL channels:,MEASURE_LANE_ODB=$(MEASURE_CASE_LANE_ODB) \
	  MEASURE_CLUSTER_ODB=$(MEASURE_CASES)/cluster_bad.odb $(MEASURE_OPENROAD) $(CURDIR)/scripts/check_outline.tcl)
	@$(call measure_expect,outline_mirroring,^FAIL mirroring:,MEASURE_LANE_ODB=$(MEASURE_CASE_LANE_ODB) \
	  MEASURE_CLUSTER_ODB=$(MEASURE_CASES)/cluster_bad.odb $(MEASURE_OPENROAD) $(CURDIR)/scripts/check_outline.tcl)

measure-bad-ir:
	@$(call measure_expect,ir_not_run,^FAIL ir_sum: dict_lane: the ir check did not run,python3 $(CURDIR)/scripts/ir_sum.py \
	  --lane $(MEASURE_CASE_TCL)/ir_not_run.json --cluster $(MEASURE_CASE_TCL)/ir_over_cluster.json)
	@$(call measure_expect,ir_over,^FAIL ir_sum: lane plus top,python3 $(CURDIR)/scripts/ir_sum.py \
	  --lane $(MEASURE_CASE_TCL)/ir_over_lane.json --cluster $(MEASURE_CASE_TCL)/ir_over_cluster.json)

# Flat timing: a lane SPEF that is missing, budgets counted from a lane
# register, and the lane alone on a SPEF with nets left out
measure_lane_flat = FLAT_CORNER=slow FLAT_LIBERTY='$(strip $(MEASURE_SLOW_LIBERTY))' \
    FLAT_REPORTS=$(MEASURE_CASES)/flat FLAT_TOP=dict_lane FLAT_NETLISTS=$(MEASURE_LANE_NETLIST) \
    FLAT_SDC=$(CURDIR)/constraints/dict_lane/func.sdc FLAT_SPEF=$(1) \
    $(MEASURE_STA) $(CURDIR)/scripts/flat_timing.tcl

measure-bad-flat:
	@$(call measure_expect,flat_no_lane_spef,^FAIL flat_timing: .*inputs missing: .*no_lane\.spef,\
	  $(call measure_flat,slow,$(MEASURE_SLOW_LIBERTY),$(MEASURE_CASES)/no_lane.spef))
	@$(call measure_expect,flat_lane_reference,^FAIL reference: .*a register inside u_lane_0,\
	  $(call measure_flat,slow,$(MEASURE_SLOW_LIBERTY),$(MEASURE_LANE_SPEF),$(MEASURE_CASE_TCL)/flat_lane_reference.sdc))
	@mkdir -p $(MEASURE_CASES)
	@echo "writing lane_dropped.spef from $(MEASURE_LANE_SPEF)"
	@CASE_INPUT=$(MEASURE_LANE_SPEF) CASE_OUTPUT=$(MEASURE_CASES)/lane_dropped.spef \
	  tclsh $(MEASURE_CASE_TCL)/spef_drop_nets.tcl
	@$(call measure_expect,flat_dropped_nets,^FAIL parasitics:,$(call measure_lane_flat,$(MEASURE_CASES)/lane_dropped.spef))

# SRAM pin pads: the lane without its SRAM pins and with one lone via pad
measure-bad-pads:
	@$(call measure_expect,pads_lone,^FAIL sram_pin_pads: M4.W.3 on the lane without its,\
	  $(measure_pads) --work $(MEASURE_CASES)/sram_pin_pads --no-pins --lone-pad)
