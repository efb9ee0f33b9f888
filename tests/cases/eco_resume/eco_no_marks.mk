# Bad input of scripts/eco_resume_test.sh: the repair stage's rounds as
# they ran before round marks, so that every start repeats every round.
include flow/common/eco.mk
eco_commands = $(foreach i,$(shell seq $(words $($(1)_ECO_ROUNDS))),\
      $(call eco_round,$(1),r$(i),$(call eco_round_input,$(1),$(i)),$(word $(i),$($(1)_ECO_ROUNDS))) && ) \
    cp $($(1)_RESULTS)/5_4_eco_r$(words $($(1)_ECO_ROUNDS)).odb $($(1)_RESULTS)/5_4_eco.odb && \
    cp $($(1)_RESULTS)/5_4_eco.odb $($(1)_RESULTS)/5_route.odb
