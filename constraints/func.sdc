set sdc_version 2.1
set_units -time ps -capacitance fF

# CLOCKS
# axi_clk is clk divided by two outside the block with rising edges aligned at
# the boundary, so both start at zero and crossings are timed as synchronous.
create_clock -name clk -period 833 -waveform {0 416.5} [get_ports clk]
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports aclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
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
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The internal resets come from their synchronizers in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# BOUNDARY
# BUFx4 is the neighbour's usual port driver (drive 4, under the limit of 8).
# 10 fF is about 50 um of M4 to M6 wire at 0.17 to 0.19 fF/um plus the far
# register's pin, the distance to a neighbour's first flop.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PARSER
set core_edge [at_mean_arrival clk]
set rx_in [get_ports {rx_valid rx_data[*] rx_meta[*]}]
set_input_delay {*}$core_edge -max 415 $rx_in
set_input_delay {*}$core_edge -min 0 $rx_in
set_output_delay {*}$core_edge -max 415 [get_ports rx_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rx_ready]

# DESCRIPTORS
set desc_out [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -max 300 $desc_out
set_output_delay {*}$core_edge -min 0 $desc_out
set_input_delay {*}$core_edge -max 300 [get_ports desc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports desc_ready]

# COMPLETIONS
set cpl_in [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_edge -max 300 $cpl_in
set_input_delay {*}$core_edge -min 0 $cpl_in
set_output_delay {*}$core_edge -max 300 [get_ports cpl_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cpl_ready]

# FORWARDING
set fwd_out [get_ports {fwd_valid fwd_data[*] fwd_meta[*]}]
set_output_delay {*}$core_edge -max 375 $fwd_out
set_output_delay {*}$core_edge -min 0 $fwd_out
set_input_delay {*}$core_edge -max 375 [get_ports fwd_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fwd_ready]

# AXI4-LITE
set axi_edge [at_mean_arrival axi_clk]
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 830 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 830 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# SCAN
# The chains only shift in shift mode, but their ends are real paths here too.
set_input_delay {*}$core_edge -max 415 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 415 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous. The zero input delays only keep check_setup
# from listing them; the bounds below decide how they are timed.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$axi_edge 0 [get_ports rst_axi_n]
# rst_core_n is asynchronous and reaches the clear pins of u_rst_core's two
# synchronizer flops and its test-mode bypass gates. The bound keeps its skew to those pins within one
# core cycle; hold does not apply to an asynchronous edge.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_core_n]
# Hold is not checked on the asynchronous core reset, see above.
set_false_path -hold -from [get_ports rst_core_n]
# rst_axi_n is asynchronous and only reaches u_rst_axi's synchronizer. The
# bound is one axi_clk cycle for the same reason as the core reset.
set_max_delay -ignore_clock_latency 1666 -from [get_ports rst_axi_n]
# Hold is not checked on the asynchronous AXI4-Lite reset.
set_false_path -hold -from [get_ports rst_axi_n]
