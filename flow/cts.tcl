source [file dirname [info script]]/load.tcl
read_stage 3_place
read_constraints $root/constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the tree here and put
# on the nearest register leaf afterwards.
set sram_clocks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin joins the leaf net nearest to it that the tree built
# under the pin's own clock net. The tree is followed through every buffer,
# the latency-balancing ones included, but not through clock gates.
proc tree_leaves {root} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend queue [[$inst findITerm Y] getNet]
      set buffered 1
    }
    if {!$buffered} { lappend leaves $net }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  set best ""
  set best_distance 0
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach leaf [tree_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf ; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "no clock leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $best
}

# REPAIR
# Port delays now count from the mean register arrival, so the SDC is read
# again with the tree in place and its wires estimated.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
repair_timing -setup_margin 10 -hold_margin 15 -skip_last_gasp
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/cts.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts.rpt
report_tns -digits 1 >> $report_dir/cts.rpt
report_clock_skew -digits 1 >> $report_dir/cts.rpt
report_design_area >> $report_dir/cts.rpt
report_checks -path_delay max > $report_dir/cts_worst.rpt
report_checks -path_delay min >> $report_dir/cts_worst.rpt

# CHECKS
set_case_analysis 0 [get_ports scan_en]
check_constrained
check_macros $min_channel
global_connect
check_supplies
finish_checks cts 4_cts
write_stage 4_cts
