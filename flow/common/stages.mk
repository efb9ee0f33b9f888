# Content-hash stage stamps

# A stage reruns when the hash of its inputs changes, never on file dates,
# because the checkout is written anew while build/ is kept. The hash covers
# the previous stage's hash, each input file's name (relative to the
# checkout) and content, and the settings text that the stage passes to the
# tools.
hash_inputs = $(shell { for file in $(sort $(1)); do echo "$$file" | sed "s|^$(CURDIR)/||"; cat "$$file" 2>/dev/null || echo missing; done; echo '$(2)'; } | sha256sum | cut -c1-16)

# Define one stage of a level
#   $(1) level, $(2) stage, $(3) previous stage or empty, $(4) input files,
#   $(5) settings text, $(6) make variable that holds the stage's commands
define flow_stage
$(1)_$(2)_HASH := $$(call hash_inputs,$(4),$(if $(3),$$($(1)_$(3)_HASH)) $(5))
$(1)_$(2)_STAMP := $$($(1)_WORK)/stamps/$(2).$$($(1)_$(2)_HASH)

$$($(1)_$(2)_STAMP): | $(if $(3),$$($(1)_$(3)_STAMP))
	@echo "== $(1) $(2): inputs changed, running (hash $$($(1)_$(2)_HASH))"
	@mkdir -p $$($(1)_WORK)/stamps
	@rm -f $$($(1)_WORK)/stamps/$(2).*
	@start=$$$$(date +%s); \
	$$($(6)) && \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $$($(1)_WORK)/stamps/$(2).seconds
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_$(2)_STAMP)
	@echo "== $(1) $(2): up to date (hash $$($(1)_$(2)_HASH), $$$$(cat $$($(1)_WORK)/stamps/$(2).seconds 2>/dev/null))"
endef

# Run targets of the stock flow for a level
# The stock targets of one stage must run in order, so the stock flow never
# takes jobs from a parallel make above it.
#   $(1) level
orfs_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$($(1)_CONFIG) \
    WORK_HOME=$($(1)_WORK) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)' \
    $($(1)_ORFS_ARGS)

# Run one of the project's own scripts in the stock flow's setting
#   $(1) level, $(2) script, $(3) log name
orfs_run = $(call orfs_make,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
