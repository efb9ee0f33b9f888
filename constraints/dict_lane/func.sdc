# Lane functional constraints (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional operation
# The flow leaves scan_en free and times it against both clocks, so that it
# buffers the enable tree and repairs hold on the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
    # Functional sign-off holds scan_en at 0, and shift mode is timed apart.
    set_case_analysis 0 [get_ports scan_en]
}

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
set core_inputs [get_ports {str_in_valid str_in_data[*] res_out_credit rst_n}]
set core_outputs [get_ports {str_in_credit res_out_valid res_out_data[*] res_out_kind[*] res_out_last \
    res_out_request res_out_release}]
set ring_inputs [get_ports {ring_in[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out[*]}]
set page_inputs [get_ports {page_in[*]}]
set page_outputs [get_ports {page_out[*]}]

# Drivers and loads of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $core_inputs $ring_inputs $page_inputs]
set_load 10 [concat $core_outputs $ring_outputs $page_outputs [get_ports {scan_out[*]}]]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Strings in, results out and the core reset
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Page bus
# page_in may change 50 ps before the lane's mean clock arrival, so that the
# lane holds it with delay ahead of its page registers. The north lanes take
# page_in straight from the cluster's pins, and at FF the spine's registers
# are clocked about 46 ps before the lane's (cluster runs E6 and E7).
# The maximum is 50 ps above the cluster's 520 ps and 10 ps of wire, because
# the cluster's sign-off counts page_in from the derated arrival of its own
# reference register while the lane's view carries an underated insertion
# (cluster run E11 missed by 45.6 ps on north lane inputs).
set_input_delay {*}$core -max 580 $page_inputs
set_input_delay {*}$core -min -50 $page_inputs
set_output_delay {*}$core -max 480 $page_outputs
set_output_delay {*}$core -min 0 $page_outputs

# Ring and the ring reset
set_input_delay {*}$ring -max 2100 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2100 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan enable
# scan_en reaches the clock gates and scan flops of both trees. Each tree
# takes it against its own clock: 500 ps of the clk cycle for the clk tree,
# and the ring budget for the ring_clk tree.
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {![info exists ::SIGNOFF_MODE]} {
    set_input_delay {*}$ring -max 2100 [get_ports scan_en] -add_delay
    set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay
    # scan_en changes only while both trees are stopped or run on scan_clk, so
    # its arrival against one clock is no path to the other clock's registers.
    # Without these, the ring budget reaches core flops through the 943 ps
    # crossing bound below. Functional sign-off holds scan_en at 0 instead.
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}

# Chain ends
# Chain 0 runs on the clk tree, chain 1 on the ring_clk tree.
set_input_delay {*}$core -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 2100 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 2100 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Ring to core crossing
# Only the resets and the request and acknowledge toggles pass 2-stage
# synchronizers. Address, write data and read data are held from before their
# toggle changes until the other side has used them, so each crossing path is
# bounded to one clk period, which is less than the toggle's synchronizer
# delay on either side. Hold is not checked across the asynchronous clocks.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
