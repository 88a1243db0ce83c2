# ROUTE AGAIN: THE NETS THAT A DETAILED ROUTE LEFT WITH VIOLATIONS
# A hand step on a routed database (REROUTE_IN, default 5_eco3; written as
# REROUTE_OUT, default 5_eco3_rerouted): the notch keep-out goes in
# (flow/keepout.tcl), the nets named in the detailed-route report
# REROUTE_DRC lose their wires, and the detailed route routes them again over
# every other net's kept wires, from the guides in the database. Nothing else
# changes, so timing changes only on those nets. It fails on any violation
# left. On R29's database (R30) the M3 keep-out, new there, lay over kept M3
# wires of other nets along the notch's edge: the first pass counted 53
# violations, 40 of them M3 shorts, and 38 were left in the third pass when
# the run was stopped. On a database routed before the keep-out, the nets
# with wires in it must lose their wires too (not done here).
source [file dirname [info script]]/load.tcl
set stage_in [expr {[info exists ::env(REROUTE_IN)] ? $::env(REROUTE_IN) : "5_eco3"}]
set stage_out [expr {[info exists ::env(REROUTE_OUT)] ? $::env(REROUTE_OUT) : "5_eco3_rerouted"}]
read_stage $stage_in
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $root/flow/keepout.tcl
set added [notch_keepout]
set handle [open $::env(REROUTE_DRC)]
set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $handle]]]
close $handle
set cleared 0
foreach entry $names {
  set net [$block findNet [string range $entry 4 end]]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
if {!$cleared} { error "reroute: no net of $::env(REROUTE_DRC) has wires to take off" }
set report $report_dir/reroute.rpt
set out [open $report w]
puts $out "keep-out blockages added $added; nets taken off: $cleared ([join $names { }])"
close $out
detailed_route -output_drc $report_dir/reroute_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set out [open $report a]
puts $out "detailed route violations $violations"
close $out
if {$violations} { check_fail "detailed routing left $violations violations" }
if {![design_is_routed]} { check_fail "some nets are not routed" }
finish_checks reroute $stage_out
write_stage $stage_out
