# Stand-in level for the repair stage's rounds (scripts/eco_resume_test.sh)
# Each flow session is tests/cases/eco_resume/session.sh, which logs its
# name and writes the file that a route session writes. ECO_RULES names the
# file of round rules under test.
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
ECO_RULES ?= flow/common/eco.mk
include flow/common/stages.mk
include $(ECO_RULES)
orfs_run = $(CASE_DIR)/session.sh $(3)
stand_WORK = $(CASE_WORK)
stand_RESULTS = $(stand_WORK)/results
stand_ECO_ROUNDS = func func shift func
stand_route_COMMANDS = mkdir -p $(stand_RESULTS) && touch $(stand_RESULTS)/5_3_fillcell.odb
$(eval $(call flow_stage,stand,route,,$(CASE_DIR)/Makefile,route,stand_route_COMMANDS))
stand_eco_COMMANDS = $(call eco_commands,stand)
$(eval $(call flow_stage,stand,eco,route,$(ECO_RULES),$(ECO_SETTING) ECO_ROUNDS='$(stand_ECO_ROUNDS)',stand_eco_COMMANDS))
