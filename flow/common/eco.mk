# Repair stage on a routed level
#   $(1) level; its settings are $(1)_ECO_SETTINGS
# Parasitics are extracted in a session of their own, because extraction
# rewrites the wiring in memory and drops the detailed router's patches
# (runs/lane_route_second.rst). One session repairs; the detailed route then
# runs in sessions of its own, up to five: a session that stops with
# DRT-1231, or that leaves violations or open nets before the last, frees the
# nets concerned and writes no 5_4_eco.odb, and the next routes them
# (flow/common/eco_route.tcl).
ECO_ROUTE_ATTEMPTS = 5
eco_commands = $(call orfs_run,$(1),$(CURDIR)/flow/common/eco_parasitics.tcl,5_4_eco_parasitics) && \
    $(call orfs_run,$(1),$(CURDIR)/flow/common/eco.tcl,5_4_eco) $($(1)_ECO_SETTINGS) && \
    rm -f $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_4_eco_open.odb $($(1)_RESULTS)/5_4_eco_open_nets.txt && \
    for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
      $(call orfs_run,$(1),$(CURDIR)/flow/common/eco_route.tcl,5_4_eco_route_$$attempt) $($(1)_ECO_SETTINGS) \
        ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) || break; \
      test ! -f $($(1)_RESULTS)/5_4_eco.odb || break; \
    done && test -f $($(1)_RESULTS)/5_4_eco.odb && \
    cp $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_route.odb

# The stage's input files, besides the level's own
ECO_FILES = flow/common/eco.mk flow/common/eco_parasitics.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
    flow/common/eco_report.tcl flow/common/scan_enable.tcl flow/common/hold_cells.tcl flow/common/hold_trim.tcl \
    flow/common/slew_drivers.tcl flow/common/buffer_loads.tcl
