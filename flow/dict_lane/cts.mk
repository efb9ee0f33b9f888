# Lane clock tree settings

# Tree of large buffers on M4 and M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_macros_off.tcl

# Repair after the SDC is read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_finish.tcl
export FLOW_SDC_FILE = $(LANE_SDC)
export HOLD_SLACK_MARGIN = 8
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L

# SRAM clock buffers within this outline of each other (width plus height,
# um) share a leaf buffer, which taps a tree net with a pin within the reach
# (um) of their centre (sram_clocks.tcl)
export SRAM_CLOCK_LEAF_SPAN = 60
export SRAM_CLOCK_LEAF_REACH = 120
export SRAM_CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L

# Merge unit registers held after the register mean (ps), for the merge loop
export CLOCK_GATE_OFFSETS = u_back/u_merge/u_clock_gate.u_icg 27

# Leaf buffers farther than this many um from the centre of their clock
# pins move to it, and clock pins farther than the second figure from their
# leaf buffer move to a nearer leaf of the same tree (clock_leaves.tcl)
export CLOCK_LEAF_REACH = 20
export CLOCK_SINK_REACH = 40

# ring_clk tree delayed to the core tree's mean, for shift mode
export CTS_MATCH_CLOCKS = ring_clk clk
export CTS_MATCH_BUFFER = BUFx2_ASAP7_75t_L
