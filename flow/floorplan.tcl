source [file dirname [info script]]/load.tcl

# NETLIST
read_lef $tech_lef
foreach lef [cell_lefs $vt_all] { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/scan_replace.tcl
set_parasitics
read_constraints $root/constraints/func.sdc

# OUTLINE
# W is set so that cells (flops at their scan size), taps and macros fill 52%
# of the L, whose area is 1.5 W^2. Taps are estimated as two end caps for
# every row and one tap every three tap distances along each row, which is
# what the tap inserter's staggered pattern gives.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set grid_step 0.54
set width 100.0
for {set i 0} {$i < 20} {incr i} {
  set rows [expr {2 * $width / $row_height}]
  set row_length [expr {(1.5 * $width * $width - $macro_area) / $row_height}]
  set taps [expr {2 * $rows + $row_length / (3 * $tap_distance)}]
  set width [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / (1.5 * $target_utilization))}]
}
puts [format "floorplan: W %.3f um before snapping, %.0f taps estimated" $width $taps]
set width [expr {round($width / $grid_step) * $grid_step}]
set half [expr {$width / 2}]
set height [expr {2 * $width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, W %.2f um" $cell_area $macro_area $width]

# The core is the L inset by two rows, so that the outer rails and their via
# stacks lie wholly inside the die.
set outline [list 0 0 $width 0 $width $width $half $width $half $height 0 $height]
set edge $core_margin
set core [list $edge $edge [expr {$width - $edge}] $edge [expr {$width - $edge}] [expr {$width - $edge}] \
  [expr {$half - $edge}] [expr {$width - $edge}] [expr {$half - $edge}] [expr {$height - $edge}] $edge [expr {$height - $edge}]]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The cipher cluster sits in the notch. The polygon die already obstructs
# every layer there; the blockage keeps the global placer out as well.
create_blockage -region [list $half $width $width $height]

# MACRO GROUPS
set claimed {}
set groups {}
dict for {group spec} $macro_groups {
  lassign $spec master pattern count
  set found {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "macro group $group ($master, $pattern): found [llength $found], expected $count"
  }
  foreach name $found {
    if {[dict exists $claimed $name]} { error "macro $name matches groups [dict get $claimed $name] and $group" }
    dict set claimed $name $group
  }
  dict set groups $group $found
}
foreach inst [macro_insts] {
  if {![dict exists $claimed [$inst getName]]} { error "macro [$inst getName] is in no group" }
}

# Macro pins sit on M4 tracks when the origin is on the 48 nm M4 pitch, so y is
# rounded to it, away from the core edge that the macro is flush with.
proc put_macro {name x y orient {snap down}} {
  set y [expr {($snap eq "up" ? ceil($y / 0.048 - 1e-6) : floor($y / 0.048 + 1e-6)) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-2s %8.3f %8.3f" $name $orient [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

set wide [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set tall [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set short [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set narrow [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set low [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
set pair [expr {2 * $wide + $pin_channel}]

# POLICY WAYS
# One row of three flush north, with the pins of the west way facing the
# first gap and those of the middle and east ways facing the second. The bank
# pairs at the arm's base leave no room for a second row.
set ways [dict get $groups way]
if {[llength $ways] != 3} { error "the north row holds three ways" }
set gap [expr {($half - 2 * $edge - 3 * $wide) / 2}]
set y [expr {$height - $edge - $tall}]
put_macro [lindex $ways 0] $edge $y MY
put_macro [lindex $ways 2] [expr {$edge + $wide + $gap}] $y MY
put_macro [lindex $ways 1] [expr {$half - $edge - $wide}] $y R0

# CONTEXT AND SEQUENCE BANKS
# Two pairs at the upper arm's base and two under the notch, around the
# inner corner. Each bank's context and sequence macros face one channel.
set contexts [dict get $groups ctx]
set sequences [dict get $groups seq]
for {set bank 0} {$bank < 4} {incr bank} {
  if {$bank < 2} {
    set x [expr {$edge + $bank * ($pair + $stack_gap)}]
    set y $width
    set snap up
  } else {
    set x [expr {$width - $edge - (4 - $bank) * $pair - (3 - $bank) * $stack_gap}]
    set y [expr {$width - $edge - $tall}]
    set snap down
  }
  put_macro [lindex $contexts $bank] $x $y MY $snap
  put_macro [lindex $sequences $bank] [expr {$x + $wide + $pin_channel}] $y R0 $snap
}

# COUNTER BANKS
# Two facing pairs flush with the lower arm's south and east faces.
set counters [dict get $groups cnt]
for {set bank 0} {$bank < 4} {incr bank 2} {
  set x [expr {$width - $edge - (2 - $bank / 2) * $pair - (1 - $bank / 2) * $stack_gap}]
  put_macro [lindex $counters $bank] $x $edge MY up
  put_macro [lindex $counters [expr {$bank + 1}]] [expr {$x + $wide + $pin_channel}] $edge R0 up
}

# COMPLETION BUFFER
# One facing pair flush east, halfway between the counter and bank rows.
set halves [dict get $groups cbuf]
set y [expr {round((($short + $width - $tall) / 2 - $low / 2) / $row_height) * $row_height}]
put_macro [lindex $halves 0] [expr {$width - $edge - 2 * $narrow - $pin_channel}] $y MY
put_macro [lindex $halves 1] [expr {$width - $edge - $narrow}] $y R0

# ROWS AND TAPS
# Row pieces narrower than 14 um, in pin channels and beside macros, are
# removed because the tap inserter leaves them without taps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Buses in bit order along each face, on tracks. Pins on an east or west face
# use M4, or M6 where a macro lies against that face.
proc face_pins {ports face start stop} {
  global width half height dbu
  set block [ord::get_db_block]
  set tech [$block getTech]
  switch $face {
    upper_west { set edge 0 ; set axis y ; set from $width ; set to $height }
    upper_east { set edge $half ; set axis y ; set from $width ; set to $height }
    lower_west { set edge 0 ; set axis y ; set from 0 ; set to $width }
    north { set edge $height ; set axis x ; set from 0 ; set to $half }
    notch_south { set edge $width ; set axis x ; set from $half ; set to $width }
    south { set edge 0 ; set axis x ; set from 0 ; set to $width }
  }
  set first [expr {$from + $start * ($to - $from)}]
  set last [expr {$from + $stop * ($to - $from)}]
  set step [expr {($last - $first) / [llength $ports]}]
  set depth [expr {round(0.24 * $dbu)}]
  set index 0
  foreach port $ports {
    set along [expr {$first + ($index + 0.5) * $step}]
    incr index
    if {$axis eq "y"} {
      set layer M4
      if {[macro_against $edge $along]} { set layer M6 }
    } else {
      set layer M5
    }
    set track [dict get {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}} $layer]
    lassign [lmap value $track { expr {round($value * $dbu)} }] offset pitch wire
    set centre [expr {$offset + round((round($along * $dbu) - $offset) / double($pitch)) * $pitch}]
    set edge_dbu [expr {round($edge * $dbu)}]
    set inward [expr {$face in {upper_east north notch_south} ? -$depth : $depth}]
    set lo [expr {$centre - $wire / 2}]
    set hi [expr {$centre + $wire / 2}]
    set a [expr {min($edge_dbu, $edge_dbu + $inward)}]
    set b [expr {max($edge_dbu, $edge_dbu + $inward)}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set pin [odb::dbBPin_create $bterm]
    if {$axis eq "y"} {
      odb::dbBox_create $pin [$tech findLayer $layer] $a $lo $b $hi
    } else {
      odb::dbBox_create $pin [$tech findLayer $layer] $lo $a $hi $b
    }
    $pin setPlacementStatus FIRM
  }
}

proc macro_against {edge along} {
  global dbu
  set x [expr {round($edge * $dbu)}]
  set y [expr {round($along * $dbu)}]
  set near [expr {2 * $dbu}]
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $near || abs([$box xMax] - $x) < $near} {
      if {$y >= [$box yMin] - $near && $y <= [$box yMax] + $near} { return 1 }
    }
  }
  return 0
}

proc bus {name msb} {
  set bits {}
  for {set i $msb} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

face_pins [concat rx_valid rx_ready [bus rx_meta 63] [bus rx_data 511]] upper_west 0.02 0.98
face_pins [concat desc_valid desc_ready [bus desc_data 255]] upper_east 0.0 0.6
face_pins [concat cpl_valid cpl_ready [bus cpl_data 127]] notch_south 0.3 0.9
# fwd_ keeps to the south face west of the counter banks, so that its output
# registers can stand at the pins. fwd_ready selects the hold of all 576 of
# them and arrives late, so the handshake pins sit in the middle of the row.
set fwd_row [concat [bus fwd_meta 63] [bus fwd_data 511]]
set fwd_row [linsert $fwd_row [expr {[llength $fwd_row] / 2}] fwd_valid fwd_ready]
face_pins $fwd_row south 0.02 0.49
face_pins [concat aclk axi_awvalid axi_awready [bus axi_awaddr 11] axi_wvalid axi_wready [bus axi_wdata 31] [bus axi_wstrb 3] \
  axi_bvalid axi_bready [bus axi_bresp 1] axi_arvalid axi_arready [bus axi_araddr 11] axi_rvalid axi_rready \
  [bus axi_rdata 31] [bus axi_rresp 1]] north 0.25 0.75
face_pins [concat clk rst_core_n rst_axi_n scan_en scan_mode [bus scan_in 15] [bus scan_out 15]] lower_west 0.2 0.45

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $placed_area / (1.5 * $width * $width)}]
set out [open $report_dir/floorplan.rpt w]
puts $out [format "W %.2f um, L area %.1f um2" $width [expr {1.5 * $width * $width}]]
puts $out [format "cells %.1f um2, macros %.1f um2, taps and cells placed %.1f um2" $cell_area $macro_area $placed_area]
puts $out [format "utilization over the L %.2f%%" $utilization]
close $out
puts [format "floorplan: utilization over the L %.2f%%" $utilization]

# CHECKS
check_macros $min_channel
finish_checks floorplan 2_1_floorplan
write_stage 2_1_floorplan
