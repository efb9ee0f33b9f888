# Hand-off views of both levels

# Every level gets its GDS, abstract LEF, Liberty at the slow, typical and
# fast corners, final netlist, parasitics at each corner and the constraints
# of each mode, under build/handoff/NAME.
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Parasitic model of each corner in the kit's extraction rules
# The ASAP7 rules hold a single model, so every corner's SPEF is the same
# extraction, the one the flow writes as 6_final.spef.
HANDOFF_RC_MODELS = slow 0 typical 0 fast 0

# Parasitics of every corner in one session
#   $(1) level, $(2) design
handoff_spef = $(call orfs_run,$(1),$(CURDIR)/flow/common/handoff_spef.tcl,handoff_spef) \
    HANDOFF_ODB=$($(1)_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(2) HANDOFF_RC_MODELS='$(HANDOFF_RC_MODELS)'

# Constraints of one mode as sign-off reads them, slow and fast corners
#   $(1) level, $(2) design, $(3) mode
handoff_sdc = $(call orfs_run,$(1),$(CURDIR)/flow/common/handoff_sdc.tcl,handoff_sdc_$(3)) \
    HANDOFF_ODB=$($(1)_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(2) HANDOFF_MODE=$(3) \
    HANDOFF_SDC=$(CURDIR)/constraints/$(2)/$(3).sdc \
    HANDOFF_SPEF='$(HANDOFF_DIR)/$(2)/$(2)_slow.spef $(HANDOFF_DIR)/$(2)/$(2)_fast.spef'

# Layout and netlist
#   $(1) level, $(2) design
handoff_copy = cp $($(1)_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(2)/$(2).gds && \
    cp $($(1)_RESULTS)/6_final.v $(HANDOFF_DIR)/$(2)/$(2).v

# Lane
# The abstract LEF and Liberty are the lane's own views (lane-views), which
# the cluster's sign-off reads too.
lane_handoff_COMMANDS = mkdir -p $(HANDOFF_DIR)/dict_lane && \
    $(call handoff_spef,lane,dict_lane) && \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,lane,dict_lane,$(mode)) && ) \
    $(call handoff_copy,lane,dict_lane) && \
    cp $(LANE_HANDOFF)/dict_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/dict_lane_$(corner).lib) \
      $(HANDOFF_DIR)/dict_lane
lane_handoff_FILES = $(LANE_SDC) constraints/dict_lane/shift.sdc flow/handoff.mk flow/common/handoff_spef.tcl \
    flow/common/handoff_sdc.tcl
$(eval $(call flow_stage,lane,handoff,views,$(lane_handoff_FILES),$(lane_SETTINGS) $(HANDOFF_DIR),lane_handoff_COMMANDS))

# Cluster
# Each corner's Liberty is written in a session of its own, as for the lane,
# with the lane's hand-off Liberty of that corner. The supply pins of the
# LEF are the M9 straps of the mesh.
#   $(1) view, $(2) corner of the flow
cluster_handoff_view = $(call orfs_run,cluster,$(CURDIR)/flow/common/handoff_views.tcl,handoff_view_$(1)) \
    CORNERS=$(2) $(2)_LIB_FILES='$$($(2)_NLDM_LIB_FILES) $(HANDOFF_DIR)/dict_lane/dict_lane_$(1).lib' \
    HANDOFF_ODB=$(cluster_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/dict_cluster HANDOFF_VIEW=$(1) \
    HANDOFF_SPEF=$(HANDOFF_DIR)/dict_cluster/dict_cluster_$(1).spef HANDOFF_SUPPLY_LAYER=M9
cluster_handoff_COMMANDS = mkdir -p $(HANDOFF_DIR)/dict_cluster && \
    $(call handoff_spef,cluster,dict_cluster) && \
    $(call cluster_handoff_view,slow,WC) && $(call cluster_handoff_view,typical,TC) && \
    $(call cluster_handoff_view,fast,BC) && \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,cluster,dict_cluster,$(mode)) && ) \
    $(call handoff_copy,cluster,dict_cluster)
cluster_handoff_FILES = $(CLUSTER_SDC) constraints/dict_cluster/shift.sdc flow/handoff.mk \
    flow/common/handoff_spef.tcl flow/common/handoff_sdc.tcl flow/common/handoff_views.tcl
$(eval $(call flow_stage,cluster,handoff,gds,$(cluster_handoff_FILES),$(cluster_SETTINGS) $(HANDOFF_DIR) $(lane_handoff_HASH),cluster_handoff_COMMANDS))
$(cluster_handoff_STAMP): | $(lane_handoff_STAMP)

.PHONY: handoff
handoff: lane-handoff cluster-handoff
	@echo "== hand-off views in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_DIR)/dict_lane $(HANDOFF_DIR)/dict_cluster

# Bus plan and pin tables from the routed cluster
# Name the run that made the database, for example BUS_PLAN_RUN='run C12'.
BUS_PLAN_RUN ?= commit $(shell git rev-parse --short HEAD)
.PHONY: bus-plan
bus-plan: cluster-final
	$(call orfs_run,cluster,$(CURDIR)/scripts/bus_plan.tcl,bus_plan) CORNERS=WC \
	  BUS_PLAN_ODB=$(cluster_RESULTS)/6_final.odb BUS_PLAN_SPEF=$(cluster_RESULTS)/6_final.spef \
	  BUS_PLAN_OUTPUT=$(CURDIR)/doc/bus_plan_table.rst BUS_PLAN_PINS=$(CURDIR)/doc/pin_table.rst \
	  BUS_PLAN_RUN='$(BUS_PLAN_RUN)'

# Flat timing through each lane interface, for the budget comparison
# The inputs are flat timing's own (scripts/measure.mk).
#   $(1) corner (slow or fast), $(2) Liberty files
handoff_interfaces = FLAT_CORNER=$(1) FLAT_LIBERTY='$(strip $(2))' FLAT_REPORTS=$(MEASURE_BUILD)/flat \
    FLAT_NETLISTS='$(MEASURE_CLUSTER_NETLIST) $(MEASURE_LANE_NETLIST)' \
    FLAT_SDC=$(CURDIR)/constraints/dict_cluster/func.sdc FLAT_SPEF=$(MEASURE_CLUSTER_SPEF) \
    FLAT_BLOCK_SPEF=$(MEASURE_LANE_SPEF) $(MEASURE_STA) $(CURDIR)/scripts/flat_interfaces.tcl
.PHONY: flat-interfaces
flat-interfaces:
	@echo "== flat timing by lane interface, setup at the slow corner"
	@$(call handoff_interfaces,slow,$(MEASURE_SLOW_LIBERTY))
	@echo "== flat timing by lane interface, hold at the fast corner"
	@$(call handoff_interfaces,fast,$(MEASURE_FAST_LIBERTY))
