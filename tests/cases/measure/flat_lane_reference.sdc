# Cluster constraints counted from a lane register

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

# Take the ring reference from the sign-off procedures
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1800 [get_ports {ring_in[*]}]

# Count the string budgets from the first clk register of lane 0
# Flat timing must refuse this, because the cluster's budgets count from the
# spine's registers.
foreach pin [all_registers -clock_pins -clock clk] {
  if { [string match u_lane_0/* [get_full_name $pin]] } {
    set lane_register $pin
    break
  }
}
set_input_delay -clock clk -reference_pin $lane_register -max 380 [get_ports {str_in_valid[*] str_in_data[*]}]
