# Cluster clock tree settings

# Trunks up the spine
# The trunk is routed on M6 and M7 at 0.16 um, the narrowest wide wire in
# the layers' width table (a double width of 0.064 um is not in it), with
# the spacing that the layers ask of wide wires. Its guides are moved to
# those layers after global routing (trunk_guides.tcl), and every other
# clock net keeps the platform's clock layers.
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_RING_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_TRUNK_SEGMENT = 125
export CLOCK_TRUNK_WIDTH = 0.160
export CLOCK_TRUNK_SPACING = 0.072
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_prepare.tcl

# Trees below the taps
export CLOCK_LOCAL_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# A tree may stay half a delay buffer (about 25 ps at SS) from its target
export CLOCK_BALANCE_TOLERANCE = 13
# Clock pins farther than this many um from their leaf buffer move to a
# nearer leaf of the same tree (cts_finish.tcl)
# Leaf nets are routed on M2 and M3. In run E11 every clock pin within 40 um
# of its leaf met the slew limit at TT. In a trial of the tree stage on
# E11's placement with a reach of 50 um, pins 44 to 50 um from the leaf of
# row 0's ring tree read 65 to 74 ps at TT with global-route parasitics.
export CLOCK_SINK_REACH = 40
# Loads of a tree net farther than this many um from its driver get a
# repeater halfway (cts_finish.tcl)
export CLOCK_BRANCH_REACH = 100
# Lane clock pins within this many um of a tree's nearest lane pin in height
# belong to its row (the two lanes of a row have their pins at one height)
export CLOCK_ROW_PIN_SPREAD = 20

# Balance, then repair after the SDC is read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_finish.tcl
export FLOW_SDC_FILE = $(CLUSTER_SDC)
export HOLD_SLACK_MARGIN = 8
