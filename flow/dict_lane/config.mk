# dict_lane implementation settings

LANE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LANE_FLOW_DIR)files.mk
include $(LANE_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = dict_lane
export DESIGN_NICKNAME = dict_lane
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)
export LANE_FLOW = $(LANE_ROOT)/flow/dict_lane
export COMMON_FLOW = $(LANE_ROOT)/flow/common

include $(LANE_FLOW_DIR)synth.mk
include $(LANE_FLOW_DIR)floorplan.mk
include $(LANE_FLOW_DIR)place.mk
include $(LANE_FLOW_DIR)cts.mk
include $(LANE_FLOW_DIR)route.mk
