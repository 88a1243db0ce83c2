source [file dirname [info script]]/load.tcl
# Placement and the tree estimate at the platform's wire RC: at 1.15 times
# it, the tree's port-register balance ended 158 to 230 ps late on both R25's
# placement and a placement made at 1.15, against 48 ps at the platform's RC
# on either thread count (probes on the tree stage, runs/r39_clean_make.rst).
set signal_rc_scale 1.0
read_stage 2_2_pdn
read_constraints $root/constraints/func.sdc
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The mapper's buffers are removed first, so that placement sees the logic
# and the resizer buffers the nets it has placed.
remove_buffers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN
source [file dirname [info script]]/scan_stitch.tcl

# PORTS
# buffer_ports skips inputs held by case analysis, so both test inputs are
# freed while it runs. scan_mode is held again afterwards, and scan_en stays
# free through repair so that the shift paths are repaired too.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_mode]

# REPAIR
# Slew, capacitance and fanout only; setup and hold are repaired once the
# clock tree is in. A fifth of each limit is held back, because the routed
# wires of R12 took 144 pins past the slew limit that the estimates had met.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 [lindex $tie_hi 0]/[lindex $tie_hi 1]
repair_tie_fanout -separation 2 [lindex $tie_lo 0]/[lindex $tie_lo 1]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place.rpt
report_tns -digits 1 >> $report_dir/place.rpt
report_design_area >> $report_dir/place.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/place.rpt
report_checks -path_delay max > $report_dir/place_worst.rpt

# CHECKS
# Constraints are judged with scan_en held, as in the SDC.
set_case_analysis 0 [get_ports scan_en]
check_constrained
check_macros $min_channel
global_connect
check_supplies
finish_checks place 3_place
write_stage 3_place
