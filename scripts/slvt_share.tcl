# Share of SLVT cells among the standard cells of a database or netlist,
# failing above the specification's 28%. Run from the project root:
#   openroad -no_splash -exit scripts/slvt_share.tcl
# SLVT_INPUT names the .odb or .v (default: the placed database).
set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
set input [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : "$build_dir/3_place.odb"}]
set limit 28.0

# Taps, fill and decaps are physical only and are not counted
set physical {^(TAPCELL|FILLER|DECAP)}
set counts [dict create L 0 SL 0 R 0 SRAM 0]

if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} { dict incr counts $flavour }
  }
} elseif {[file extension $input] eq ".v"} {
  set netlist [open $input]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(} $line -> master flavour]} {
      if {![regexp $physical $master]} { dict incr counts $flavour }
    }
  }
  close $netlist
} else {
  error "slvt_share: $input is neither a .odb nor a .v"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} { error "slvt_share: no standard cells in $input" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%s: %d standard cells, LVT %d, SLVT %d, RVT %d, SLVT share %.2f%% (limit %.0f%%)" \
  $input $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]
if {$share > $limit} { error [format "slvt_share: %.2f%% SLVT is over %.0f%%" $share $limit] }
