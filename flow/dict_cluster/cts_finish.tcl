# Clock tree completion

# Time the built tree
# Port budgets follow the tree's mean arrival, so the SDC is read again
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the built tree
# The spine's registers are balanced against the lanes' insertion delay, so
# each input port's hold check spans most of a 0.7 ns tree on one side and
# none on the other, and takes several delay cells. The buffer count is
# allowed to reach 60% of the cells for that.
repair_timing_helper -max_buffer_percent 60
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
