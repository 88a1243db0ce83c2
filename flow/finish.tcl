source [file dirname [info script]]/load.tcl
read_stage 5_eco
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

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

# OUTPUTS
write_stage 6_final
write_def $build_dir/6_final.def
set fillers {}
foreach cell $fill_cells {
  foreach vt $vt_all { lappend fillers [regsub {_L$} $cell _$vt] }
}
write_verilog -remove_cells [list $tap_cell {*}$fillers] $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# GDS
exec klayout -zz -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds -rd design=$design \
  -r [file dirname [info script]]/gds.py >@ stdout 2>@ stderr

# REPORTS
# Global routes are not kept in the database, so the reports use the wires
# extracted with the platform's rules, after the database and DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/finish.rpt
report_worst_slack -min -digits 1 >> $report_dir/finish.rpt
report_tns -digits 1 >> $report_dir/finish.rpt
report_design_area >> $report_dir/finish.rpt
