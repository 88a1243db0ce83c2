set sdc_version 2.1
set_units -time ps -capacitance fF

# CLOCKS
# The tester drives the same 100 MHz clock into both clock ports.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 25 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the internal resets follow their ports.
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
# Same driver and load as in functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN
# The tester launches and strobes the chains at 40% of the shift period.
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds these during shift. Every core port takes 415 ps and every
# AXI4-Lite port 830 ps, so that every endpoint stays constrained.
set core_in [get_ports {rx_valid rx_data[*] rx_meta[*] desc_ready cpl_valid cpl_data[*] fwd_ready}]
set core_out [get_ports {rx_ready desc_valid desc_data[*] cpl_ready fwd_valid fwd_data[*] fwd_meta[*]}]
set_input_delay {*}$core_edge -max 415 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 415 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set axi_edge [at_mean_arrival axi_clk]
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 830 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 830 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# RESETS
# The zero input delays only keep check_setup from listing the resets; the
# bounds below decide how they are timed.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$axi_edge 0 [get_ports rst_axi_n]
# In test mode each reset port drives its domain's synchronous resets through
# the synchronizer's bypass, and the tester holds it steady while shifting.
# The bound is half a shift cycle; hold does not apply to a held input.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_core_n]
# Hold is not checked on the held core reset, see above.
set_false_path -hold -from [get_ports rst_core_n]
# The AXI4-Lite reset is bounded like the core reset in test mode.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_axi_n]
# Hold is not checked on the held AXI4-Lite reset.
set_false_path -hold -from [get_ports rst_axi_n]
