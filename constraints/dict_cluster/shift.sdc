# Cluster scan shift constraints (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode
# test_mode is 1, so both clock muxes select scan_clk for the core and ring
# trees, and the functional clocks reach no register.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port groups
set data_inputs [get_ports {rst_n ring_rst_n scan_en scan_in[*] str_in_valid[*] str_in_data[*] \
    res_out_credit[*] page_in[*] ring_in[*]}]
set data_outputs [get_ports {scan_out[*] core_ready str_in_credit[*] res_out_valid[*] res_out_data[*] \
    res_out_column[*] res_out_kind[*] res_out_last[*] page_out[*] ring_out[*]}]

# Drivers and loads outside the cluster
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk scan_clk test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 10 $data_outputs

# Every port at 30% of the scan period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# Reset pins
# rst_n and ring_rst_n are asynchronous in shift mode as in functional mode,
# and feed only the 2-flop reset synchronizers beside their pins. Each pin
# must reach its synchronizer's first stage within one scan clock cycle,
# counted without the tree's latency at the first stage.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
