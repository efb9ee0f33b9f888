# Cluster functional constraints (ps, fF)

# Clocks
# Both reach the spine and the lanes through the test clock muxes.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# clk and ring_clk meet only inside the lanes, whose own constraints bound
# their crossing, so the spine has no path between them.

# Functional operation
# test_mode changes only while both resets are asserted and the functional
# clocks are stopped, so it is 0 throughout functional operation and both clock
# muxes pass their functional clock.
set_case_analysis 0 [get_ports test_mode]
# scan_clk is held low outside shift mode, and the clock muxes block it anyway.
set_case_analysis 0 [get_ports scan_clk]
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

# Port groups
set string_inputs [get_ports {str_in_valid[*] str_in_data[*]}]
set string_outputs [get_ports {str_in_credit[*] core_ready}]
set result_inputs [get_ports {res_out_credit[*]}]
set result_outputs [get_ports {res_out_valid[*] res_out_data[*] res_out_column[*] res_out_kind[*] res_out_last[*]}]
set page_inputs [get_ports {page_in[*]}]
set page_outputs [get_ports {page_out[*]}]
set ring_inputs [get_ports {ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] \
    scan_in[12] scan_in[14] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] \
    scan_out[12] scan_out[14] scan_out[16]}]
set ring_scan_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11] \
    scan_in[13] scan_in[15] scan_in[17]}]
set ring_scan_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] \
    scan_out[13] scan_out[15] scan_out[17]}]

# Drivers and loads outside the cluster
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $string_inputs $result_inputs $page_inputs \
    $ring_inputs $core_scan_inputs $ring_scan_inputs]
set_load 10 [concat $string_outputs $result_outputs $page_outputs $ring_outputs $core_scan_outputs \
    $ring_scan_outputs]

# Budgets from the mean clock arrival at the spine's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Strings in with their credits
# core_ready is a registered output that changes only at reset release. The
# parser and the stripe writer sample it in the same cycle as the credits, so
# it takes the strings interface's budget.
set_input_delay {*}$core -max 380 $string_inputs
set_input_delay {*}$core -min 0 $string_inputs
set_output_delay {*}$core -max 380 $string_outputs
set_output_delay {*}$core -min 0 $string_outputs

# Results out with their credits
set_input_delay {*}$core -max 380 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 380 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Page bus
set_input_delay {*}$core -max 520 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs
set_output_delay {*}$core -max 470 $page_outputs
set_output_delay {*}$core -min 0 $page_outputs

# Ring
set_input_delay {*}$ring -max 1800 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1800 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan enable
# scan_en reaches the clock gates and scan flops of both trees, the lanes'
# too. It changes only while test_mode is 1, when both trees run on
# scan_clk, and the tester drives it within the shift budget of 30% of the
# 10 ns scan period. Functional sign-off holds it at 0, and shift mode is
# timed apart.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {![info exists ::SIGNOFF_MODE]} {
    # The flow leaves scan_en free and times it against both clocks, so that
    # repair buffers the enable tree and repairs its hold. Its setup is
    # bounded by the shift budget, 3 ns at the pin within a 10 ns cycle, so
    # the unregistered route to the far lanes gets the 7 ns that it has in
    # test. Against one core period it was about 230 ps short.
    set_input_delay {*}$core -max 3000 [get_ports scan_en]
    set_input_delay {*}$ring -max 3000 [get_ports scan_en] -add_delay
    set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay
    set_max_delay 10000 -from [get_ports scan_en]
    # scan_en changes only while both trees are stopped or run on scan_clk, so
    # its arrival against one clock is no path to the other clock's registers.
    # Functional sign-off holds scan_en at 0 instead.
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}

# Chain ends
# These carry no data in functional operation. The clk chains take the short
# budget of scan_en, the ring_clk chains the ring budget.
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 1800 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 1800 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# Reset pins
# rst_n and ring_rst_n are asynchronous and feed only the 2-flop reset
# synchronizers of their own domain. The path from each pin to its first
# stage is bounded to one period of that domain, so a change reaches the
# first stage within a cycle. Both ends leave out the clock tree: the input
# delay is given against the ideal clock, without the mean arrival of the
# port budgets, and the bound ignores the latency at the first stage.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
# An asynchronous pin has no hold relation to the clock; the bound above stays.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
