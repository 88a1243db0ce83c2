source [file dirname [info script]]/load.tcl
read_stage 3_place
read_constraints $root/constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the tree here; after
# it, each gets a buffer of its own on the register leaf nearest to it.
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
# The tree is built without double-spacing rules. With them, global routing
# spent its extra iterations taking the rules off clock net by clock net and
# did not converge in an hour; without them it converged in two minutes.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The leaves are found by following every buffer of the pin's own clock net,
# the latency-balancing ones included, but not the clock gates. A leaf shared
# by several SRAMs gave 750 ps of slew on its long wires, so each pin hangs on
# a BUFx8 placed at the leaf's driver.
proc tree_leaves {clock_net} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $clock_net]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend queue $out
      set buffered 1
    }
    if {!$buffered} { lappend leaves $net }
  }
  return $leaves
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm clock_net
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves $clock_net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set best_location [list $dx $dy]
      }
    }
  }
  if {$best eq ""} { error "no clock leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_$index"]
  set net [odb::dbNet_create $block "sram_clock_${index}_y"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$best_location
  $buffer setPlacementStatus PLACED
  incr index
}

# TREE BALANCE
# The tree builder times each clock alone, and the small axi_clk tree came
# out about 320 ps earlier than clk's, which every crossing then saw as
# skew. Buffers are chained at the aclk root until both trees have the same
# mean register arrival at the slow corner.
estimate_parasitics -placement
set ::clock_tree_built 1
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm aclk] getNet]
set added 0
proc add_balance_buffer {} {
  global block balance_master port_net added
  set loads {}
  foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  set buffer [odb::dbInst_create $block $balance_master "clock_balance_$added"]
  set net [odb::dbNet_create $block "clock_balance_${added}_y"]
  $net setSigType CLOCK
  foreach load $loads { $load disconnect ; $load connect $net }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}

# One buffer gives the delay of a step, all but one of the estimated rest go
# in at once, and single buffers close what is left.
set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
add_balance_buffer
estimate_parasitics -placement
set step [expr {$gap - ([mean_arrival clk] - [mean_arrival axi_clk])}]
set gap [expr {$gap - $step}]
if {$step <= 0} { error "a balance buffer at the aclk root added no delay" }
for {set i 1} {$i < round($gap / $step)} {incr i} { add_balance_buffer }
estimate_parasitics -placement
set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
while {$gap > $step / 2 && $added < 40} {
  add_balance_buffer
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
}
puts [format "tree balance: %d buffers at the aclk root, clk minus axi_clk %.1f ps" $added [expr {$gap * 1e12}]]
global_connect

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
