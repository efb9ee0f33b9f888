# Deliberately bad flow input: a delay on a port that the lane lacks
source $::env(SDC_FILE)
set_input_delay 100 -clock clk [get_ports str_in_parity]
