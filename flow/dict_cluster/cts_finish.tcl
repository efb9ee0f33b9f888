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
# each input port's hold check spans a tree of about 1 ns on one side and
# none on the other, and takes several delay cells. The kit's hold buffers
# (HB1xp67 to HB4xp67), barred from mapping with the other weak cells, are
# allowed here, and the buffer count may reach 60% of the cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 60
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
