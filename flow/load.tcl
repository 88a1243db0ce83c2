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

# Wire RC for every estimate: the platform's (setRC.tcl) with clock nets at
# M5's values, and signal wires at 1.15 times the platform's, both the
# average RC of placement estimates and the layers M2 to M7 that global-route
# estimates take. On R29's final database, with every signal net estimated
# and the clock nets extracted, the 3,001 setup endpoints within 60 ps of
# failing read on average 30.7 ps better than extracted at the platform's RC
# and 69.4 ps worse at 1.5 times it; 1.15 lies where the mean difference is
# about zero (runs/r31_exact_round.rst). M8 and M9 take their resistance from
# the extraction rules, which the technology LEF leaves out.
set signal_rc_scale 1.15
proc set_parasitics {} {
  global platform_dir signal_rc_scale
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  # The kit's signal values are read from its file and scaled
  set handle [open $platform_dir/setRC.tcl]
  set scaled 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $signal_rc_scale}] -capacitance [expr {$c * $signal_rc_scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance [expr {$r * $signal_rc_scale}] -capacitance [expr {$c * $signal_rc_scale}]
      incr scaled
    }
  }
  close $handle
  if {$scaled != 7} { error "setRC.tcl: $scaled of 7 signal RC lines found" }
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
