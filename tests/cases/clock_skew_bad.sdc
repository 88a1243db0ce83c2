set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 833 -waveform {0 416.5} [get_ports clk]
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports aclk]
set_propagated_clock [all_clocks]

# PORTS
set_input_delay -clock clk 0 [get_ports rx_valid]
set_output_delay -clock clk 0 [get_ports fwd_valid]
