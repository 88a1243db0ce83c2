source [file dirname [info script]]/settings.tcl
file mkdir $build_dir $report_dir
set_thread_count $threads
suppress_message STA 1212

# CORNERS
if {![info exists corners]} { set corners {slow fast} }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner $vt_all] { read_liberty -corner $corner $lib }
}

# The platform's average wire RC, with clock nets on M5 and M8/M9 resistance
# from the extraction rules, which the technology LEF leaves out.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  set_parasitics
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

source [file dirname [info script]]/checks.tcl
