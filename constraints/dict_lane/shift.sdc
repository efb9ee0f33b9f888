# Lane scan shift constraints (ps, fF)

# Clocks
# In shift mode the top's clock muxes select scan_clk for both trees, so it
# reaches the lane on clk and ring_clk.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode
# scan_en is 1 for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port groups
set data_inputs [get_ports {rst_n ring_rst_n scan_en scan_in[*] str_in_valid str_in_data[*] res_out_credit \
    ring_in[*] page_in[*]}]
set data_outputs [get_ports {scan_out[*] str_in_credit res_out_valid res_out_data[*] res_out_kind[*] \
    res_out_last res_out_request res_out_release ring_out[*] page_out[*]}]

# Drivers and loads of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 10 $data_outputs

# Every port at 30% of the scan period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
