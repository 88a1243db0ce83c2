create_clock -name clk -period 833 [get_ports clk]
set_input_delay -clock clk 100 [get_ports rx_vaild]
