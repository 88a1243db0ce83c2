yosys -import
source [file dirname [info script]]/settings.tcl
file mkdir $build_dir $report_dir
set rtl_files $::env(RTL_FILES)
set period 833

# LIBRARIES
set libs [corner_libs slow $vt_primary]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# ELABORATION
read_slang -D SYNTHESIS --top $design --keep-hierarchy --compat=vcs --ignore-assertions \
  -G POLICY_WAYS=$policy_ways {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The units keep their hierarchy through mapping so that cells can be counted
# per unit; wrappers and synchronizers are flattened into their parents.
setattr -mod -set keep_hierarchy 1 ipse_*
synth -top $design -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# Registers are named after the signals they drive before mapping, so that
# names survive into the layout for equivalence and scan.
yosys rename -wire t:$*dff* t:$*DFF*
set dont_use_args {}
foreach cell $dont_use_synth { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $out "set_load 3.898"
close $out
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script [file dirname [info script]]/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y

# REPORTS
tee -o $report_dir/synth_units.txt stat {*}$liberty_args
check -assert -mapped

# NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
