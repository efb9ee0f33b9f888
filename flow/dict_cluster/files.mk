# Cluster sources, constraints and lane views

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Spine units and the wrappers they use
# The lane is a hardened block, read from its Liberty view.
CLUSTER_RTL ?= $(sort $(wildcard $(CLUSTER_ROOT)/rtl/spine/*.sv)) \
    $(filter-out %/dict_sram_256x128.sv %/dict_sram_256x32.sv %/dict_sram_256x64.sv \
      %/dict_sram_64x256.sv %/dict_regfile_64x64.sv,$(sort $(wildcard $(CLUSTER_ROOT)/rtl/common/*.sv)))

# Functional mode constraints
CLUSTER_SDC ?= $(CLUSTER_ROOT)/constraints/dict_cluster/func.sdc

# Lane views: abstract LEF and Liberty at the slow, typical and fast corners
CLUSTER_LANE_VIEWS ?= $(CLUSTER_ROOT)/build/dict_lane/views
