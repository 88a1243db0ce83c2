# One session per corner: with both corners loaded, the fast view takes the
# slow clock-to-output and hides hold at the next level up.
set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/load.tcl
set view_dir $build_dir/views
file mkdir $view_dir
read_stage 6_final
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corners.spef

# TIMING MODEL
# A zero input slew replaces the driving cell, which would otherwise be
# counted into every arc of the model.
set_input_transition 0 [all_inputs]
write_timing_model -corner $corners -library_name ${design}_$corners $view_dir/${design}_$corners.lib

# ABSTRACT
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_sdc $view_dir/$design.sdc
}
