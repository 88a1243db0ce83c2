source [file dirname [info script]]/load.tcl
read_stage [expr {[info exists ::env(FINISH_IN_STAGE)] ? $::env(FINISH_IN_STAGE) : "5_eco5"}]
set ::clock_tree_built 1

# PORT NETS
# buffer_ports leaves the port on a new net and keeps the old name on the
# core side. Where that name is a bus bit (axi_rresp[1]), the written netlist
# reads it as the port itself, which shorts the buffer's input and output.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_core"
  }
}

# GRID SLIVER VIAS
# Where an M7 strap ends just inside an M8 strap, the grid builder puts a V7
# array on an overlap no taller than one cut. R25 has two such vias (160 by
# 32 nm, VDD, where two M7 straps begin at y 302.05 um); sign-off's DRC deck
# flagged the one in its sampled windows (V7.AUX.1, V7 must lie inside M7
# and M8). Each V7 of the grid whose overlap is no wider than one cut is
# removed; the strap keeps its other vias to M8.
set sliver_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    set slivers {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL"} continue
      set cut [[$via getBottomLayer] getUpperLayer]
      if {[$cut getName] ne "V7"} continue
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      if {min($dx, $dy) <= [$cut getWidth]} { lappend slivers $box }
    }
    foreach box $slivers {
      odb::dbSBox_destroy $box
      incr sliver_vias
    }
  }
}
puts "grid: $sliver_vias V7 sliver vias removed"

# OUTPUTS
write_stage 6_final
write_def $build_dir/6_final.def
set fillers {}
foreach cell $fill_cells {
  foreach vt $vt_all { lappend fillers [regsub {_L$} $cell _$vt] }
}
write_verilog -remove_cells [list $tap_cell {*}$fillers] $build_dir/6_final.v

# GDS
exec klayout -zz -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds -rd design=$design \
  -r [file dirname [info script]]/gds.py >@ stdout 2>@ stderr

# REPORTS
# After the database and DEF are written: the wires extracted with the
# platform's rules and the cuts' resistances, as in the repair stage, read
# at both corners, in functional mode (scan_en held). Before R27 this report
# took the extraction without a corner and with scan_en free, and read
# +14.1 ps setup and -159.6 ps hold on R26, whose sign-off read -60.7 ps.
set tech [ord::get_db_tech]
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance 0 }
write_spef $build_dir/6_final.spef
foreach corner $corners { read_spef -corner $corner $build_dir/6_final.spef }
# The constraints are read after the extraction, since their port delays
# count from the register nearest the mean arrival when they are read (see
# the repair stage); read before it, on R28 this report read input paths
# 19 ps short (-64.9 ps, sign-off -49.5 ps). With both corners loaded the
# register is the one nearest the mean at both; on R29 this report read
# -59.4 ps and sign-off -59.2 ps.
read_constraints $root/constraints/func.sdc
write_sdc $build_dir/6_final.sdc
set_case_analysis 0 [get_ports scan_en]
set out [open $report_dir/finish.rpt w]
puts $out "setup SS wns [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1] tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 1]"
puts $out "hold FF  wns [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min] 1]"
close $out
report_design_area >> $report_dir/finish.rpt
