# Lane sources and constraints

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Package first, then the lane units and the common wrappers
LANE_RTL ?= $(LANE_ROOT)/rtl/lane/dict_lane_pkg.sv \
    $(filter-out %/dict_lane_pkg.sv,$(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))) \
    $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv))

# Functional mode constraints
LANE_SDC ?= $(LANE_ROOT)/constraints/dict_lane/func.sdc
