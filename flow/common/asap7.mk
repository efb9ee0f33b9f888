# ASAP7 settings shared by every hardened level

export PLATFORM = asap7
export ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Synthesis at the slow corner, LVT first
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang

# Arrays of flops written under separate clock gates defeat memory mapping,
# and every real memory is an SRAM macro, so no memory is inferred.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# The stock adder map and the internal ABC pass give slower logic at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# SRAM views
MACRO_NAMES = fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners, slow first
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Partition routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Reports
export SKIP_REPORT_METRICS = 1
