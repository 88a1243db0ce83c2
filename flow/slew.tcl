set corners {slow fast}
source [file dirname [info script]]/load.tcl
# SLEW SWAPS (5_eco5 to 5_slew): THE LAST SIGNAL SLEWS, KEEPING EVERY WIRE
# The drivers of signal pins over their slew limit at SS take the SLVT cell
# of their size, which shares outline, pins and obstructions with the LVT
# cell (only the implant layers differ), so no cell moves and every wire
# stays. A swap goes back where it leaves the block's worst hold at FF
# (scan_en held at 0 and free) under the margin and worse than before it.
# R45's rounds left one such pin, 324.6 ps against 320 ps, on a BUFx2
# driving one load over a long wire.
#
# The parasitics are the extraction of the input's wires: the swaps-only
# round (eco5) extracted 5_eco4 and changed no wire, so that SPEF is the
# extraction of 5_eco5's wires too.
set slew_in [expr {[info exists ::env(SLEW_IN_STAGE)] ? $::env(SLEW_IN_STAGE) : "5_eco5"}]
set slew_out [expr {[info exists ::env(SLEW_OUT_STAGE)] ? $::env(SLEW_OUT_STAGE) : "5_slew"}]
set spef [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "$build_dir/5_eco4_eco4.spef"}]
set tag [string map {5_ {}} $slew_out]
set report $report_dir/$tag.rpt
file delete $report
proc say {text} {
  set out [open $::report a]
  puts $out $text
  close $out
}

if {![file exists $spef]} { error "slew: extraction $spef not found" }
read_stage $slew_in
set ::clock_tree_built 1
foreach corner $corners { read_spef -corner $corner $spef }
read_constraints $root/constraints/func.sdc
say "input $slew_in, parasitics [file tail $spef]"

set hold_margin 3.0
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Violating pins at a corner, as {pin limit slew} rows
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  return $rows
}
# Worst hold slack at FF over the block, with scan_en held at 0 and free
proc block_hold {} {
  set worst {}
  foreach free {0 1} {
    if {$free} { unset_case_analysis [get_ports scan_en] } else { set_case_analysis 0 [get_ports scan_en] }
    set slack [sta::worst_slack_scene [sta::find_scene fast] min]
    if {![string is double -strict $slack]} { error "slew: no hold slack read at FF" }
    lappend worst $slack
  }
  set_case_analysis 0 [get_ports scan_en]
  tcl::mathfunc::min {*}$worst
}
proc vt_fast_master {name} {
  if {![regexp {^(.*_ASAP7_75t)_L$} $name -> base]} { return "" }
  set twin ${base}_SL
  expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}
}

set before [slew_violators slow]
say "SS max slew violators before: [llength $before]"
set swapped 0
set undone 0
set skipped 0
set seen {}
foreach row $before {
  lassign $row pin limit slew
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} { say "  $pin $slew ps: no driving pin"; incr skipped; continue }
  set cell [get_cells -of_objects [lindex $driver 0]]
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set master [get_property $cell ref_name]
  set twin [vt_fast_master $master]
  if {$twin eq ""} { say "  $pin $slew ps: driver $name ($master) has no SLVT twin"; incr skipped; continue }
  set hold_before [block_hold]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set hold_after [block_hold]
  if {$hold_after * 1e12 < $hold_margin && $hold_after < $hold_before} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    say "  $pin $slew ps: driver $name to $twin undone, hold [ps $hold_before] to [ps $hold_after] ps"
    incr undone
    continue
  }
  say "  $pin $slew ps: driver $name $master to $twin, hold at FF [ps $hold_before] to [ps $hold_after] ps"
  incr swapped
}
say "drivers swapped $swapped, undone for hold $undone, without a swap $skipped"
foreach corner $corners {
  set after [slew_violators $corner]
  say "[dict get {slow SS fast FF} $corner] max slew violators after: [llength $after]"
  foreach row $after { say "  [join $row { }]" }
}
set_case_analysis 0 [get_ports scan_en]
say "setup SS wns [ps [sta::worst_slack_scene [sta::find_scene slow] max]], hold FF wns [ps [sta::worst_slack_scene [sta::find_scene fast] min]] (scan_en held at 0)"

check_constrained
check_placement
if {![design_is_routed]} { check_fail "some nets are not routed" }
finish_checks $tag $slew_out
write_stage $slew_out
say "database written with every wire kept"
