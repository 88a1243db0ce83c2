# FUNCTIONAL ECO: SEQUENCE OVERFLOW (eco/seq_overflow.patch)
# The frozen database gets the changed RTL's logic as new cells. Every old
# cell keeps its place, the clock tree is untouched, the one new flop hangs
# on the P5 clock leaf of p5_sa_invalid and takes that flop's place in its
# scan chain. Only the nets on new cells and the nets whose pins changed are
# routed again.
#
#   p5_count_stop D = p4_outbound & ~ctx_esn & (p4_fwd_hit ? &fwd_count[31:0] : &bank_count[31:0])
#   seq_overflow    = p5_count_stop & ~p5_sa_invalid
#   p4_fwd_hit    D = old D & ~p5_count_stop
#   fwd_valid     D = old D & ~(even_go & p4_valid & p5_count_stop)
#   seq_wr          = old seq_wr & ~p5_count_stop   (at the even-slot input of its last gate)
#   reason          = seq_overflow ? 10 : old reason
#   tag_take        = old tag_take & ~seq_overflow   (at an early input of its last gate)
source [file dirname [info script]]/load.tcl
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "$root/build/$design/6_final.odb"}]
set base_chains [file join [file dirname $base_db] scan_chains.txt]
set stage 5_seq_overflow
# The base's wires are extracted in a session of their own, as in the
# repair stage, since a detailed route that keeps wires goes wrong in a
# session that has extracted them.
set base_spef $build_dir/base_extracted.spef
exec env BUILD_DIR=[file dirname $base_db] EXTRACT_STAGE=[file rootname [file tail $base_db]] EXTRACT_SPEF=$base_spef \
  openroad -no_splash -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
read_db $base_db
set_parasitics
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set report $report_dir/seq_overflow.rpt
file delete $report

proc say {text} {
  puts $text
  set out [open $::report a]
  puts $out $text
  close $out
}

# LOOK-UPS
# Every object is found by its name in the synthesized netlist, and a name
# that finds nothing stops the stage.
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "seq_overflow: no instance $name" }
  return $inst
}
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "seq_overflow: no net $name" }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "seq_overflow: [$inst getName]/$pin is not connected" }
  return $net
}
# Database names escape a bus bit's brackets
proc bit {name index} { return "$name\\\[$index\\\]" }
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "seq_overflow: net [$net getName] has no driving cell"
}

set fwd_hit_flop   [inst_of {u_sa.p4_fwd_hit$_DFF_P_}]
set outbound_flop  [inst_of {u_sa.p4_outbound$_DFF_P_}]
set invalid_flop   [inst_of {u_sa.p5_sa_invalid$_DFF_P_}]
set p4_valid_flop  [inst_of {u_sa.p4_valid$_SDFFE_PN0P_}]
set slot_flop      [inst_of {u_sa.slot$_SDFF_PN1_}]
set valid_flop     [inst_of {u_sa.fwd_valid$_SDFFE_PN0P_}]
set hold           [net_of p1_hold]
# The placement stage removes the mapper's buffers, and with them some net
# names: such a net is then the one that fed its buffer in the synthesized
# netlist.
proc synth_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![info exists ::synth_netlist]} {
    set handle [open [file join [file dirname $::base_db] 1_synth.v]]
    set ::synth_netlist [read $handle]
    close $handle
  }
  if {![regexp "BUF\\w+ \\S+ \\(\\s*\\.A\\((\\S+)\\),\\s*\\.Y\\($name\\)\\s*\\);" $::synth_netlist -> feed]} {
    error "seq_overflow: no net $name, and no buffer drives it in the synthesized netlist"
  }
  net_of $feed
}
set seq_wr         [synth_net p1_seq_wr]
set tag_take       [synth_net tag_take]
set fwd_hit_n      [pin_net $fwd_hit_flop QN]
set outbound_n     [pin_net $outbound_flop QN]
set invalid_n      [pin_net $invalid_flop QN]
set ctx_esn        [net_of [bit p1_ctx_rdata 13]]
set p4_valid_n     [pin_net $p4_valid_flop QN]
set slot_n         [pin_net $slot_flop QN]
set fwd_count_n {}
set bank_count {}
for {set index 0} {$index < 32} {incr index} {
  lappend fwd_count_n [pin_net [inst_of "[bit u_sa.seq_wr_data [expr {64 + $index}]]\$_DFF_P_"] QN]
  lappend bank_count [net_of [bit p1_seq_rdata [expr {64 + $index}]]]
}

# SNAPSHOT of places, fill excluded
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -start_incremental -critical_nets_percentage 30 -resistance_aware

# NEW CELLS
set added {}
proc cell {name master args} {
  set found [$::db findMaster ${master}_ASAP7_75t_L]
  if {$found eq "NULL"} { error "seq_overflow: no master $master" }
  set inst [odb::dbInst_create $::block $found ${name}_cell]
  foreach {pin net} $args { [$inst findITerm $pin] connect $net }
  lappend ::added $inst
  return $inst
}
proc wire {name} { odb::dbNet_create $::block $name }

# Low half of the forward register: every QN low
set groups {}
for {set group 0} {$group < 8} {incr group} {
  set net [wire seq_overflow_fwd_any$group]
  cell seq_overflow_fwd_or$group OR4x1 {*}[concat {*}[lmap pin {A B C D} bit {0 1 2 3} {
    list $pin [lindex $fwd_count_n [expr {4 * $group + $bit}]]
  }]] Y $net
  lappend groups $net
}
set half0 [wire seq_overflow_fwd_half0]
set half1 [wire seq_overflow_fwd_half1]
cell seq_overflow_fwd_half0 OR4x1 A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $half0
cell seq_overflow_fwd_half1 OR4x1 A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6] D [lindex $groups 7] Y $half1
set fwd_full [wire seq_overflow_fwd_full]
cell seq_overflow_fwd_full NOR2x1 A $half0 B $half1 Y $fwd_full

# Low half of the bank word: every bit high
set groups {}
for {set group 0} {$group < 8} {incr group} {
  set net [wire seq_overflow_bank_all$group]
  cell seq_overflow_bank_and$group AND4x1 {*}[concat {*}[lmap pin {A B C D} bit {0 1 2 3} {
    list $pin [lindex $bank_count [expr {4 * $group + $bit}]]
  }]] Y $net
  lappend groups $net
}
set bank_half0 [wire seq_overflow_bank_half0]
set bank_half1 [wire seq_overflow_bank_half1]
cell seq_overflow_bank_half0 AND4x1 A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $bank_half0
cell seq_overflow_bank_half1 AND4x1 A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6] D [lindex $groups 7] Y $bank_half1

# P5 flop: the count stops for an outbound packet of an SA without ESN
# whose low half is at its top, from the forward register on a forward hit
# and from the bank otherwise. ctx_esn, the latest input, meets only the
# last gate. The flop hangs on the clock leaf and scan enable of
# p5_sa_invalid and goes ahead of it in its chain.
set fwd_hit [wire seq_overflow_fwd_hit]
cell seq_overflow_fwd_hit INVx1 A $fwd_hit_n Y $fwd_hit
set low_top [wire seq_overflow_low_top]
cell seq_overflow_low_top AO32x1 A1 $bank_half0 A2 $bank_half1 A3 $fwd_hit_n B1 $fwd_hit B2 $fwd_full Y $low_top
set low_top_n [wire seq_overflow_low_top_n]
cell seq_overflow_low_top_n INVx1 A $low_top Y $low_top_n
set stop_next [wire seq_overflow_stop_next]
cell seq_overflow_stop_next NOR3x1 A $low_top_n B $outbound_n C $ctx_esn Y $stop_next
set stop_flop_name {u_sa.p5_count_stop$_DFF_P_}
set stop_n [wire seq_overflow_stop_n]
set chain_in [pin_net $invalid_flop SI]
set stop_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $stop_flop_name]
lappend added $stop_flop
[$stop_flop findITerm CLK] connect [pin_net $invalid_flop CLK]
[$stop_flop findITerm SE] connect [pin_net $invalid_flop SE]
[$stop_flop findITerm D] connect $stop_next
[$stop_flop findITerm QN] connect $stop_n
[$invalid_flop findITerm SI] disconnect
[$stop_flop findITerm SI] connect $chain_in
[$invalid_flop findITerm SI] connect $stop_n
set stop [wire u_sa.p5_count_stop]
cell seq_overflow_stop INVx1 A $stop_n Y $stop

# Forward hit of the packet captured into P4 in this slot
set hit_old [pin_net $fwd_hit_flop D]
set hit_next [wire seq_overflow_hit_next]
cell seq_overflow_hit_next AND2x2 A $hit_old B $stop_n Y $hit_next
[$fwd_hit_flop findITerm D] disconnect
[$fwd_hit_flop findITerm D] connect $hit_next

# Forward entry cleared in the even slot
set keep [wire seq_overflow_valid_keep]
cell seq_overflow_valid_keep OR4x1 A $slot_n B $hold C $p4_valid_n D $stop_n Y $keep
set valid_old [pin_net $valid_flop D]
set valid_next [wire seq_overflow_valid_next]
cell seq_overflow_valid_next AND2x2 A $valid_old B $keep Y $valid_next
[$valid_flop findITerm D] disconnect
[$valid_flop findITerm D] connect $valid_next

# Write-back skipped. The stop enters at the even-slot input of seq_wr's
# last gate, which has the most setup to spare: on R32 that input had 110
# ps and the gate's output 18.5 ps, which an AND2 after it took to -3.2 ps
# in the estimate before routing. The stop comes straight from its flop,
# since three gates from the P5 flops took that path to -28.4 ps.
proc cone_has {net target depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq $target} { return 1 }
    if {$depth == 0 || [[$inst getMaster] isSequential]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [cone_has [$input getNet] $target [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
set wr_gate [[driver_of $seq_wr] getInst]
set slot_pins {}
foreach iterm [$wr_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[cone_has $net {u_sa.slot$_SDFF_PN1_} 3] && ![cone_has $net {u_sa.p4_valid$_SDFFE_PN0P_} 3]} { lappend slot_pins $iterm }
}
if {[llength $slot_pins] != 1} { error "seq_overflow: [llength $slot_pins] inputs of [$wr_gate getName] come from the slot alone" }
set slot_pin [lindex $slot_pins 0]
set even_stop [wire seq_overflow_even_stop]
cell seq_overflow_wr AND2x2 A [$slot_pin getNet] B $stop_n Y $even_stop
$slot_pin disconnect
$slot_pin connect $even_stop
say "write-back: the stop enters at [$wr_gate getName]/[[$slot_pin getMTerm] getName]"

# Reason 10 over the old code: bits 3 and 1 set, bits 2 and 0 cleared
set overflow [wire u_sa.seq_overflow]
cell seq_overflow AND2x2 A $stop B $invalid_n Y $overflow
set overflow_n [wire seq_overflow_n]
cell seq_overflow_n NAND2x1 A $stop B $invalid_n Y $overflow_n
foreach index {0 1 2 3} {
  set net [net_of [bit u_sa.reason $index]]
  set driver [driver_of $net]
  set old [wire seq_overflow_reason_old$index]
  $driver disconnect
  $driver connect $old
  if {$index in {1 3}} {
    cell seq_overflow_reason$index OR2x2 A $old B $overflow Y $net
  } else {
    cell seq_overflow_reason$index AND2x2 A $old B $overflow_n Y $net
  }
}

# Tag: a packet that stops takes none. Synthesis forms the take from the
# early reason and the P5 flags, not from the reason's nets, so it is gated
# on its own (equivalence on R37 found 2,654 reorder registers differing
# without it). The take's last gate is an AND, so the overflow enters at its
# input from p5_sa_invalid, which is early: an AND2 after the gate left its
# loads 12.3 ps before routing.
set take_gate [[driver_of $tag_take] getInst]
if {![string match AND* [[$take_gate getMaster] getName]]} { error "seq_overflow: the take's last gate [$take_gate getName] is no AND" }
# The input that the flop drives itself is taken first, then one within a
# gate of it: on the RTL of 6eb06c9 the gate (an AND5) has both, and any
# input of an AND gives the same function.
foreach depth {0 1} {
  set invalid_pins {}
  foreach iterm [$take_gate getITerms] {
    if {[$iterm isInputSignal] && [cone_has [$iterm getNet] {u_sa.p5_sa_invalid$_DFF_P_} $depth]} { lappend invalid_pins $iterm }
  }
  if {[llength $invalid_pins]} break
}
if {[llength $invalid_pins] != 1} { error "seq_overflow: [llength $invalid_pins] inputs of [$take_gate getName] come from p5_sa_invalid within $depth gates" }
set take_pin [lindex $invalid_pins 0]
set take_in [wire seq_overflow_take_in]
cell seq_overflow_take AND2x2 A [$take_pin getNet] B $overflow_n Y $take_in
$take_pin disconnect
$take_pin connect $take_in
say "tag: the overflow enters at [$take_gate getName]/[[$take_pin getMTerm] getName]"
global_connect
say "cells added: [llength $added]"

# PLACEMENT
# Each new cell starts at the mean of the old pins on its nets (new cells'
# places once they have one), then legalization moves only new cells.
proc mean_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      set name [$owner getName]
      if {$owner eq $inst || !([dict exists $::before $name] || [dict exists $placed $name])} continue
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set spot [mean_place $inst $placed]
    if {$spot eq ""} continue
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $added]} { error "seq_overflow: [expr {[llength $added] - [dict size $placed]}] new cells found no place" }

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} { incr moved }
}
set displacement 0
foreach inst $added {
  set spot [mean_place $inst $placed]
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]))}]
}
say "old cells moved: $moved; largest distance of a new cell from its pins' mean: [expr {$displacement / 1000.0}] um"
if {$moved} { check_fail "$moved old cells moved" }

# TIMING BEFORE ROUTING
# The nets on new cells and the nets whose pins changed are estimated from
# placement at the flow's wire RC, every other net keeps the base's
# extraction (flow/spef_merge.py). The detailed route starts only if setup
# at SS is met at every changed endpoint with a margin for the route.
set edited {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set edited [$net getName] 1 }
  }
}
set list_file $build_dir/${stage}_edited_nets.txt
set handle [open $list_file w]
puts $handle [join [dict keys $edited] \n]
close $handle
foreach file [glob -nocomplain $build_dir/${stage}_estimate*.spef] { file delete $file }
est::set_parasitics_src placement
estimate_parasitics -placement -spef_file $build_dir/${stage}_estimate.spef
set written [lsort [glob -nocomplain $build_dir/${stage}_estimate*.spef]]
if {![llength $written]} { error "seq_overflow: estimate_parasitics wrote no SPEF" }
foreach corner $corners {
  set estimate [lindex $written 0]
  foreach file $written { if {[string match *$corner* [file tail $file]]} { set estimate $file } }
  set merged $build_dir/${stage}_merged_$corner.spef
  exec python3 $root/flow/spef_merge.py $base_spef $list_file $estimate $merged >@ stdout
  read_spef -corner $corner $merged
}
read_constraints $root/constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
set route_margin 15.0
set endpoints [get_pins {u_sa.p5_count_stop$_DFF_P_/D u_sa.fwd_valid$_SDFFE_PN0P_/D u_sa.p4_fwd_hit$_DFF_P_/D}]
foreach net [list $seq_wr $tag_take {*}[lmap index {0 1 2 3} { net_of [bit u_sa.reason $index] }]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend endpoints [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
}
set judged {}
foreach pin $endpoints {
  set path [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { error "seq_overflow: no path through [get_full_name $pin]" }
  lappend judged [list [get_full_name $pin] [get_property $path slack]]
}
set worst [tcl::mathfunc::min {*}[lmap row $judged { lindex $row 1 }]]
say "before routing (edited nets estimated, the rest extracted): worst setup through the changed pins [format %.1f $worst] ps"
foreach row [lsort -real -index 1 $judged] { say [format "  %-50s %7.1f" {*}$row] }
say "  setup SS wns [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1] ps, hold FF wns [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] ps"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
say [sta::redirect_string_end]
if {$worst < $route_margin} {
  check_fail "setup through the changed pins is [format %.1f $worst] ps before routing, under the $route_margin ps held for the route"
  finish_checks seq_overflow $stage
}
if {[info exists ::env(ECO_JUDGE_ONLY)] && $::env(ECO_JUDGE_ONLY)} { finish_checks seq_overflow_judge ""; exit 0 }

# ROUTING
# The nets on new cells and the nets whose pins changed lose their wires;
# every other wire stays.
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $report_dir/seq_overflow_congestion.rpt
set fillers {}
foreach fill $fill_cells {
  foreach vt $vt_all { lappend fillers [regsub {_L$} $fill _$vt] }
}
filler_placement $fillers
global_connect

set cleared 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
say "wires taken off: $cleared nets"
detailed_route -output_drc $report_dir/seq_overflow_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
say "detailed route violations: $violations"

# SCAN CHAINS
# The base's chain list, with the new flop ahead of p5_sa_invalid and one
# more flop in that chain's count
set in [open $base_chains]
set lines [split [string trimright [read $in] \n] \n]
close $in
set position [lsearch -regexp $lines {^  u_sa\.p5_sa_invalid\$_DFF_P_ }]
set header [lindex [lsearch -all -regexp [lrange $lines 0 $position] {^chain }] end]
if {$position < 0 || $header eq ""} { error "seq_overflow: p5_sa_invalid is in no chain of $base_chains" }
set fields [split [lindex $lines $header]]
lset fields 4 [expr {[lindex $fields 4] + 1}]
lset lines $header [join $fields]
set lines [linsert $lines $position "  u_sa.p5_count_stop\$_DFF_P_ SDFHx1_ASAP7_75t_L clk"]
set out [open $build_dir/scan_chains.txt w]
puts $out [join $lines \n]
close $out
say "scan chain [lindex $fields 1]: [lindex $fields 4] flops"

# CHECKS
check_placement
check_antennas
if {[ant::antenna_violation_count]} { check_fail "[ant::antenna_violation_count] nets break the antenna rules" }
if {$violations} { check_fail "detailed routing left $violations violations" }
if {![design_is_routed]} { check_fail "some nets are not routed" }
check_supplies
finish_checks seq_overflow $stage
write_stage $stage

# TIMING AFTER ROUTING (platform extraction, as in the repair stage)
set tech [ord::get_db_tech]
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance 0 }
write_spef $build_dir/$stage.spef
foreach corner $corners { read_spef -corner $corner $build_dir/$stage.spef }
read_constraints $root/constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
say "setup SS wns [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1] ps"
say "hold FF wns [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] ps"
sta::redirect_string_begin
report_checks -to [get_pins {u_sa.p5_count_stop$_DFF_P_/D}] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.fwd_valid$_SDFFE_PN0P_/D}] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.p4_fwd_hit$_DFF_P_/D}] -path_delay max -digits 1
report_checks -through [get_nets [$seq_wr getName]] -path_delay max -digits 1
report_checks -through [get_nets u_sa.seq_overflow] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.p5_count_stop$_DFF_P_/D}] -path_delay min -digits 1
say [sta::redirect_string_end]
