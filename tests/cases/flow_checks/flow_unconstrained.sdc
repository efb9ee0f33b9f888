# Deliberately bad flow input: clocks without any port delay
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
