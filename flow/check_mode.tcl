source [file dirname [info script]]/load.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_stage $stage
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_constraints $root/constraints/$mode.sdc

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which would leave every gated register of shift mode unclocked here. The
# check frees scan_en instead, as a tester-driven input on clk, so that scan
# and functional paths are checked together.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]
}
check_constrained
finish_checks ${stage}_$mode
