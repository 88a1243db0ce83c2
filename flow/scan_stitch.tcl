# Chains are cut from one serpentine order of the placed scan flops, clock
# domain by clock domain, into 16 chains of equal length. A chain that passes
# from one domain to the other gets a lockup latch: a low-transparent latch on
# the launching flop's clock, which holds the bit for half a cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk aclk}} { error "scan flop [$inst getName] has no clock port behind it ($domain)" }
  lassign [$inst getLocation] x y
  lappend flops [list $domain $x $y $inst]
}
if {![llength $flops]} { error "no scan flops to stitch" }

# SERPENTINE ORDER
# Bands of 1/32 of the die height, left to right in even bands and right to
# left in odd ones, with the smaller domain first. Flops of one clock gate
# stay together, its group placed by its centroid, because a scan path
# between two gated branches of the tree sees their skew as hold.
set die_height [[$block getDieArea] dy]
set band [expr {$die_height / 32}]
proc serpentine {x y} {
  global band
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -int($x) : int($x)}]]
}
set counts [dict create clk 0 aclk 0]
set sums {}
foreach flop $flops {
  lassign $flop domain x y inst
  dict incr counts $domain
  set group [[[$inst findITerm CLK] getNet] getName]
  dict lappend sums $group [list $x $y]
}
set centres {}
dict for {group points} $sums {
  set sx 0.0
  set sy 0.0
  foreach point $points { set sx [expr {$sx + [lindex $point 0]}] ; set sy [expr {$sy + [lindex $point 1]}] }
  dict set centres $group [serpentine [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set domain_order [expr {[dict get $counts aclk] <= [dict get $counts clk] ? {aclk clk} : {clk aclk}}]
set keyed {}
foreach flop $flops {
  lassign $flop domain x y inst
  set group [[[$inst findITerm CLK] getNet] getName]
  lappend keyed [list [lsearch $domain_order $domain] {*}[dict get $centres $group] $group {*}[serpentine $x $y] [$inst getName] $domain $inst]
}
set ordered $keyed
foreach index {5 4 3 2 1 0} { set ordered [lsort -index $index [expr {$index == 3 ? "-ascii" : "-integer"}] $ordered] }

# CHAINS
set total [llength $ordered]
set description [open $build_dir/scan_chains.txt w]
puts $description "# chain scan_in scan_out flops lockup_latches"
puts $description "# Each SDFH stage shifts its QN, so every stage inverts; a lockup latch does not."
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $ordered $first $last]

  set source [$block findBTerm "scan_in\[$chain\]"]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $source connect $net
  }

  set previous ""
  set lines {}
  set latches 0
  foreach member $members {
    lassign $member order group_row group_along group row along name domain inst
    if {$previous ne "" && $domain ne [lindex $previous 0]} {
      set launch [lindex $previous 1]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      lappend lines "  [$latch getName] $lockup_cell $domain"
      incr latches
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lines]"]
      [$inst findITerm QN] connect $net
    }
    lappend lines "  $name [[$inst getMaster] getName] $domain"
    set previous [list $domain $inst]
  }

  # The port leaves its constant driver for the last stage's output
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $old} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }

  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] $latches"
  foreach line $lines { puts $description $line }
}
close $description
puts "scan stitch: $total flops in $scan_chains chains, $lockups lockup latches"
