source [file dirname [info script]]/load.tcl
read_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9
# M3 to M7 carry signals only, so the rails reach the M9 straps through via
# stacks. The stacks are one cut wide to leave the signal tracks beside them
# free. Each net's M9 straps repeat every 6.4 um, under the completion
# buffer's 8.36 um width, so both nets cross every macro.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.4 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# The SRAM supply pins are M4 stripes across each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1
pdngen

# M8 OVER MACROS
# pdngen reports every rail band as an unrepairable channel (PDN-0179) when M8
# is in the grid with the rail stacks, and in a second pass it keeps M8 only
# where no stack is in the way, which is over the macros.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width 0.288 -spacing 0.522 -pitch 6.48 -offset [expr {$core_margin + 0.126}]
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen

# M8 OVER ROWS
# Over the rows the M8 straps are drawn directly: each lies on every twelfth
# rail of its own net and is narrower than a row, so the other net's stacks
# pass beside it. Each crossing with an M9 strap of its net gets the M8 to M9
# via that pdngen made above.
set block [ord::get_db_block]
set m8 [[$block getTech] findLayer M8]
set strap_half [expr {round(0.144 * [$block getDbUnitsPerMicron])}]
set above {}
set below {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend above [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend below [$box yMax] [list [$box xMin] [$box xMax]]
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

proc common_spans {first second} {
  set common {}
  foreach i $first {
    foreach j $second {
      set a [expr {max([lindex $i 0], [lindex $j 0])}]
      set b [expr {min([lindex $i 1], [lindex $j 1])}]
      if {$b > $a} { lappend common [list $a $b] }
    }
  }
  return $common
}

foreach net_name {VDD VSS} first_rail {0 6} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M8"} { set via $block_via }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2"} { lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] }
      if {$layer eq "M9"} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    }
  }
  if {$via eq ""} { error "pdngen made no M8 to M9 via on $net_name" }
  set rails [lsort -integer -unique $rails]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set i $first_rail} {$i < [llength $rails]} {incr i 12} {
    set y [lindex $rails $i]
    if {![dict exists $above $y] || ![dict exists $below $y]} continue
    foreach span [common_spans [merge_spans [dict get $above $y]] [merge_spans [dict get $below $y]]] {
      lassign $span x0 x1
      odb::dbSBox_create $swire $m8 $x0 [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
      incr count
      foreach strap $straps {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y - $strap_half && $sy1 >= $y + $strap_half} {
          odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $y STRIPE
        }
      }
    }
  }
  puts "M8 over rows: $count straps on $net_name"
}

# CHECKS
check_supplies
finish_checks pdn 2_2_pdn
write_stage 2_2_pdn
