set check_failures {}

proc check_fail {message} {
  global check_failures
  puts "CHECK FAILED: $message"
  lappend check_failures $message
}

# A failing stage leaves its database beside the report for inspection
proc finish_checks {stage {database ""}} {
  global check_failures report_dir build_dir
  set out [open $report_dir/${stage}_checks.rpt w]
  if {[llength $check_failures]} {
    foreach message $check_failures { puts $out "FAIL $message" }
    close $out
    if {$database ne ""} { write_db $build_dir/${database}_failed.odb }
    error "$stage: [llength $check_failures] check(s) failed"
  }
  puts $out "PASS"
  close $out
}

# CONSTRAINTS
# Object queries are wrapped while the SDC is read, so that a name or pattern
# that matches nothing fails the stage instead of printing a warning.
proc read_constraints {sdc} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found]} { lappend ::sdc_unmatched "QUERY $args" }
      return $found
    }]
  }
  set code [catch {read_sdc $sdc} result]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$code} { error $result }
  foreach query $::sdc_unmatched { check_fail "$sdc: '$query' matches nothing" }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} { check_fail "check_setup:\n$text" }

  sta::redirect_string_begin
  report_checks -to [all_outputs] -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set timed {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(output\)} $line -> port]} { dict set timed $port 1 }
  }
  set block [ord::get_db_block]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $timed $name]} continue
    if {[driven_by_tie [$block findBTerm $name]]} continue
    check_fail "output $name has no output delay"
  }
}

proc driven_by_tie {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# L OUTLINE
# Returns W, the half width and the notch as {x0 y0 x1 y1} in DBU, from the
# die bounding box, and fails unless the die is exactly that L.
proc l_outline {} {
  if {[info exists ::l_cache]} { return $::l_cache }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die dx]
  set half [expr {$width / 2}]
  if {[$die dy] != 2 * $width} { check_fail "die is [$die dx] x [$die dy] DBU, not W x 2W" }
  set expected [list 0 0 $width 0 $width $width $half $width $half [expr {2 * $width}] 0 [expr {2 * $width}]]
  set found {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend found [$point getX] [$point getY]
  }
  if {[lsort -integer -unique [l_pairs $found]] ne [lsort -integer -unique [l_pairs $expected]]} {
    check_fail "die outline $found is not the L $expected"
  }
  set ::l_cache [list $width $half [list $half $width $width [expr {2 * $width}]]]
  return $::l_cache
}

proc l_pairs {coords} {
  set keys {}
  foreach {x y} $coords { lappend keys [expr {$x * 100000000 + $y}] }
  return $keys
}

proc inside_l {x0 y0 x1 y1} {
  lassign [l_outline] width half notch
  lassign $notch nx0 ny0 nx1 ny1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > 2 * $width} { return 0 }
  return [expr {!($x1 > $nx0 && $y1 > $ny0)}]
}

# MACROS
proc macro_insts {} {
  if {[info exists ::macro_cache]} { return $::macro_cache }
  set ::macro_cache {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::macro_cache $inst }
  }
  return $::macro_cache
}

# Legal: placed and fixed, R0 or MY, on the manufacturing grid, inside the L,
# clear of every other macro, and with a free channel on the pin edge.
proc check_macros {min_channel} {
  set block [ord::get_db_block]
  set grid [expr {round([[$block getTech] getManufacturingGrid])}]
  set channel [expr {round($min_channel * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [macro_insts] { dict set boxes [$inst getName] [$inst getBBox] }
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [dict get $boxes $name]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { check_fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { check_fail "macro $name is in [$inst getOrient]" }
    if {$x0 % $grid || $y0 % $grid} { check_fail "macro $name is off the manufacturing grid" }
    if {![inside_l $x0 $y0 $x1 $y1]} { check_fail "macro $name lies outside the L" }

    # Pins are on the west edge in R0 and on the east edge in MY
    if {[$inst getOrient] eq "R0"} {
      set lane [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
      set lane [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
    lassign $lane lx0 ly0 lx1 ly1
    if {![inside_l $lx0 $ly0 $lx1 $ly1]} { check_fail "macro $name has no $min_channel um channel on its pin edge" }
    dict for {other obox} $boxes {
      if {$other eq $name} continue
      if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
        check_fail "macro $name overlaps $other"
      }
      if {[$obox xMin] < $lx1 && [$obox xMax] > $lx0 && [$obox yMin] < $ly1 && [$obox yMax] > $ly0} {
        check_fail "macro $other sits in the pin channel of $name"
      }
    }
  }
}

# SUPPLIES
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { check_fail "$open supply pins are not connected to a net of their kind" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { check_fail "check_power_grid $net: $result" }
  }
}
