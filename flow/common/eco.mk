# Repair stage on a routed level
#   $(1) level; its settings are $(1)_ECO_SETTINGS
# Parasitics are extracted in a session of their own, because extraction
# rewrites the wiring in memory and drops the detailed router's patches
# (runs/lane_route_second.rst). One session repairs; the detailed route then
# runs in sessions of its own, up to five: a session that stops with
# DRT-1231, or that leaves violations or open nets before the last, frees the
# nets concerned and writes no 5_4_eco.odb, and the next routes them
# (flow/common/eco_route.tcl). A last session times the round on its own
# route as sign-off reads it (flow/common/eco_check.tcl).
#   eco_round: $(1) level, $(2) round name, $(3) input database, $(4) mode
ECO_ROUTE_ATTEMPTS = 5
eco_round = $(call orfs_run,$(1),$(CURDIR)/flow/common/eco_parasitics.tcl,5_4_eco_parasitics_$(2)) ECO_INPUT=$(3) && \
    $(call orfs_run,$(1),$(CURDIR)/flow/common/eco.tcl,5_4_eco_$(2)) $($(1)_ECO_SETTINGS) ECO_INPUT=$(3) ECO_MODE=$(4) ECO_ROUND=$(2) && \
    rm -f $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_4_eco_open.odb $($(1)_RESULTS)/5_4_eco_open_nets.txt && \
    for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
      $(call orfs_run,$(1),$(CURDIR)/flow/common/eco_route.tcl,5_4_eco_route_$(2)_$$attempt) $($(1)_ECO_SETTINGS) \
        ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) || break; \
      test ! -f $($(1)_RESULTS)/5_4_eco.odb || break; \
    done && test -f $($(1)_RESULTS)/5_4_eco.odb && \
    mv $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_4_eco_$(2).odb && \
    $(call orfs_run,$(1),$(CURDIR)/flow/common/eco_check.tcl,5_4_eco_check_$(2)) $($(1)_ECO_SETTINGS) \
      ECO_MODE=$(4) ECO_ROUND=$(2)

# Slew limit of the stage in ps, for every level
# 5% under the kit's Liberty limit of 320 ps. Held to that limit alone, the
# stage passed pins just under it, and its own route then changed the wires
# beside them: a pin at 315.0 ps read 323.1 ps at sign-off in cluster run
# E11 (runs/cluster_route_fifth.rst), and one lane pin read 327.4 ps after a
# trial round's route (runs/lane_route_twelfth.rst). Each level's settings
# pass it to the stage.
ECO_SLEW_LIMIT = 304

# Rounds of the stage
#   $(1) level; $(1)_ECO_ROUNDS lists each round's constraints, func or shift
# The first round repairs the route stage's database. Each later round
# starts from the one before, with the parasitics of its route: a round
# times the nets that it changes without extracted parasitics, and in lane
# run 28 the one round put five delay cells on page_in[106], which the
# extracted route showed to be 66.7 ps more hold than the path needed. A
# shift round repairs hold in scan shift alone (flow/common/eco.tcl).
# A round that ended at the stage's present hash leaves a mark in the
# stamps folder beside its database, and a stage that was stopped in a
# later round starts again at the first round without a mark: a level's
# round takes about an hour, and a stopped build otherwise repeated them
# all. A round that runs takes away its own mark and those of the rounds
# after it first. The stage's .seconds file then counts only the last start.
#   eco_round_once: $(1) level, $(2) round number
eco_round_input = $(if $(filter 1,$(2)),5_3_fillcell.odb,5_4_eco_r$(shell expr $(2) - 1).odb)
eco_round_mark = $($(1)_WORK)/stamps/eco_r$(2).$($(1)_eco_HASH)
eco_round_once = { test -f $(call eco_round_mark,$(1),$(2)) && test -f $($(1)_RESULTS)/5_4_eco_r$(2).odb && \
      echo "== $(1) eco: round r$(2) ended at this hash, kept" || \
    { rm -f $(foreach j,$(shell seq $(2) $(words $($(1)_ECO_ROUNDS))),$($(1)_WORK)/stamps/eco_r$(j).*) && \
      $(call eco_round,$(1),r$(2),$(call eco_round_input,$(1),$(2)),$(word $(2),$($(1)_ECO_ROUNDS))) && \
      touch $(call eco_round_mark,$(1),$(2)); }; }
eco_commands = $(foreach i,$(shell seq $(words $($(1)_ECO_ROUNDS))),$(call eco_round_once,$(1),$(i)) && ) \
    cp $($(1)_RESULTS)/5_4_eco_r$(words $($(1)_ECO_ROUNDS)).odb $($(1)_RESULTS)/5_4_eco.odb && \
    cp $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_route.odb

# The stage's input files, besides the level's own
ECO_FILES = flow/common/eco.mk flow/common/eco_parasitics.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
    flow/common/eco_check.tcl flow/common/eco_guides.tcl flow/common/eco_slew_place.tcl \
    flow/common/eco_report.tcl flow/common/scan_enable.tcl flow/common/hold_cells.tcl flow/common/hold_trim.tcl \
    flow/common/slew_drivers.tcl flow/common/buffer_loads.tcl
