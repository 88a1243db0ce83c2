source [file dirname [info script]]/load.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7; M8 and M9 are the grid's.
set_routing_layers -signal $signal_layers -clock $clock_layers
# A quarter of each layer held back left overflow that the router had not
# removed after 35 minutes; a tenth converged in 8 with no overflow and at
# most 47% use on any layer.
set_global_routing_layer_adjustment $signal_layers 0.10
pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
# Setup repair works on the worst fifth of the failing endpoints only, to
# bound its run time; hold is repaired everywhere.
repair_timing -setup_margin 5 -hold_margin 10 -skip_last_gasp -repair_tns 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement

# FILL
# Filler and decap cells go in before detailed routing, so the router sees
# them; decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_signal_layer \
  -droute_end_iter 64 -verbose 1
set violations 0
set drc [open $report_dir/route_drc.rpt]
foreach line [split [read $drc] \n] { if {[string match "violation type*" $line]} { incr violations } }
close $drc

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/route.rpt
report_worst_slack -min -digits 1 >> $report_dir/route.rpt
report_tns -digits 1 >> $report_dir/route.rpt
report_design_area >> $report_dir/route.rpt
set out [open $report_dir/route.rpt a]
puts $out "detailed route violations $violations"
close $out

# CHECKS
set_case_analysis 0 [get_ports scan_en]
check_constrained
check_macros $min_channel
check_supplies
if {$violations} { check_fail "detailed routing left $violations violations" }
if {![design_is_routed]} { check_fail "some nets are not routed" }
finish_checks route 5_route
write_stage 5_route
