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
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk aclk}} { error "scan flop [$inst getName] has no clock port behind it ($root)" }
  lassign [$inst getLocation] x y
  lappend flops [list $root $x $y $inst]
}
if {![llength $flops]} { error "no scan flops to stitch" }

# SERPENTINE ORDER
# Bands of 1/32 of the die height, left to right in even bands and right to
# left in odd ones, with the smaller domain first.
set die_height [[$block getDieArea] dy]
set band [expr {$die_height / 32}]
set counts [dict create clk 0 aclk 0]
foreach flop $flops { dict incr counts [lindex $flop 0] }
set domain_order [expr {[dict get $counts aclk] <= [dict get $counts clk] ? {aclk clk} : {clk aclk}}]
set keyed {}
foreach flop $flops {
  lassign $flop root x y inst
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list [lsearch $domain_order $root] $row $along [$inst getName] $root $inst]
}
set ordered [lsort -integer -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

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
    lassign $member order row along name root inst
    if {$previous ne "" && $root ne [lindex $previous 0]} {
      set launch [lindex $previous 1]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      lappend lines "  [$latch getName] $lockup_cell $root"
      incr latches
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lines]"]
      [$inst findITerm QN] connect $net
    }
    lappend lines "  $name [[$inst getMaster] getName] $root"
    set previous [list $root $inst]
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
