# FUNCTIONAL ECO: SEQUENCE OVERFLOW (eco/seq_overflow.patch)
# The frozen database gets the changed RTL's logic as new cells beside the
# sequence forward in P5. Every old cell keeps its place, the clock tree is
# untouched, the one new flop hangs on the P5 clock leaf of p5_sa_invalid
# and takes that flop's place in its scan chain. Only the nets on new cells
# and the nets whose pins changed are routed again.
#
#   fwd_full     = &fwd_count[31:0]        (the forward register's QN, low)
#   bank_full    = &bank_count[31:0]       (the merged bank word)
#   count_at_top = (p4_fwd_hit ? fwd_full : bank_full) & p4_outbound & ~ctx_esn
#   seq_overflow = count_at_top & ~sa_invalid
#   p5_sa_invalid    D = sa_invalid | count_at_top
#   p5_seq_overflow  D = seq_overflow
#   fwd_valid        D = old D & ~(count_at_top & fwd_load)
#   reason             = p5_seq_overflow ? 10 : old reason
source [file dirname [info script]]/load.tcl
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "$root/build/$design/6_final.odb"}]
set base_chains [file join [file dirname $base_db] scan_chains.txt]
set stage 5_seq_overflow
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
set valid_flop     [inst_of {u_sa.fwd_valid$_SDFFE_PN0P_}]
set fwd_gate       [inst_of {u_sa.u_fwd_gate.u_icg}]
set sa_invalid     [net_of u_sa.sa_invalid]
set ctx_esn        [net_of [bit p1_ctx_rdata 13]]
set fwd_load       [pin_net $fwd_gate ENA]
set fwd_hit_n      [pin_net $fwd_hit_flop QN]
set outbound_n     [pin_net $outbound_flop QN]
set fwd_count_n {}
set bank_count {}
for {set index 0} {$index < 32} {incr index} {
  lappend fwd_count_n [pin_net [inst_of "[bit u_sa.seq_wr_data [expr {64 + $index}]]\$_DFF_P_"] QN]
  lappend bank_count [net_of [bit p1_seq_rdata [expr {64 + $index}]]]
}
if {[pin_net $invalid_flop D] ne $sa_invalid} { error "seq_overflow: p5_sa_invalid is not loaded from sa_invalid" }

# SNAPSHOT of places, fill excluded
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -start_incremental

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

# Low half of the bank word: every bit high. The word comes late from the
# banks' read merge, so it passes a tree of two-input NAND and NOR gates
# (R33's AND4 tree left setup at fwd_valid 31 ps short).
set level $bank_count
set depth 0
foreach master {NAND2x1 NOR2x1 NAND2x1 NOR2x1} {
  set next {}
  foreach {first second} $level {
    set net [wire seq_overflow_bank_${depth}_[llength $next]]
    cell seq_overflow_bank_${depth}_[llength $next] $master A $first B $second Y $net
    lappend next $net
  }
  set level $next
  incr depth
}
lassign $level bank_half0 bank_half1

# Count at the top of its low half for an outbound SA without ESN, from the
# forward register on a forward hit and from the bank otherwise
set fwd_hit [wire seq_overflow_fwd_hit]
cell seq_overflow_fwd_hit INVx1 A $fwd_hit_n Y $fwd_hit
set outbound_plain [wire seq_overflow_outbound]
cell seq_overflow_outbound NOR2x1 A $outbound_n B $ctx_esn Y $outbound_plain
set fwd_top_n [wire seq_overflow_fwd_top_n]
cell seq_overflow_fwd_top_n NAND3x1 A $fwd_full B $fwd_hit C $outbound_plain Y $fwd_top_n
set bank_pick [wire seq_overflow_bank_pick]
cell seq_overflow_bank_pick AND2x2 A $fwd_hit_n B $outbound_plain Y $bank_pick
set bank_top_n [wire seq_overflow_bank_top_n]
cell seq_overflow_bank_top_n NAND3x1 A $bank_half0 B $bank_half1 C $bank_pick Y $bank_top_n
set count_at_top [wire u_sa.count_at_top]
cell seq_overflow_top NAND2x1 A $fwd_top_n B $bank_top_n Y $count_at_top
set top_n [wire seq_overflow_top_n]
cell seq_overflow_top_n AND2x2 A $fwd_top_n B $bank_top_n Y $top_n

# Overflow and the invalid flag: sa_invalid, the latest input, meets one
# gate before either P5 flop
set overflow [wire u_sa.seq_overflow]
cell seq_overflow NOR2x1 A $top_n B $sa_invalid Y $overflow
set invalid_next [wire seq_overflow_invalid_next]
cell seq_overflow_invalid_next OR2x2 A $sa_invalid B $count_at_top Y $invalid_next
[$invalid_flop findITerm D] disconnect
[$invalid_flop findITerm D] connect $invalid_next

# P5 flop: on the clock leaf and scan enable of p5_sa_invalid, and ahead of
# it in its chain
set overflow_flop_name {u_sa.p5_seq_overflow$_DFF_P_}
set overflow_q_n [wire seq_overflow_p5_n]
set chain_in [pin_net $invalid_flop SI]
set overflow_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $overflow_flop_name]
lappend added $overflow_flop
[$overflow_flop findITerm CLK] connect [pin_net $invalid_flop CLK]
[$overflow_flop findITerm SE] connect [pin_net $invalid_flop SE]
[$overflow_flop findITerm D] connect $overflow
[$overflow_flop findITerm QN] connect $overflow_q_n
[$invalid_flop findITerm SI] disconnect
[$overflow_flop findITerm SI] connect $chain_in
[$invalid_flop findITerm SI] connect $overflow_q_n

# Forward entry dropped
set valid_keep [wire seq_overflow_valid_keep]
cell seq_overflow_valid_keep NAND2x1 A $count_at_top B $fwd_load Y $valid_keep
set valid_old [pin_net $valid_flop D]
set valid_next [wire seq_overflow_valid_next]
cell seq_overflow_valid_next AND2x2 A $valid_old B $valid_keep Y $valid_next
[$valid_flop findITerm D] disconnect
[$valid_flop findITerm D] connect $valid_next

# Reason 10 over the old code: bits 3 and 1 set, bits 2 and 0 cleared. The
# old drivers move to new nets, so every load of the reason keeps its net.
set overflow_p5 [wire seq_overflow_p5]
cell seq_overflow_p5 INVx1 A $overflow_q_n Y $overflow_p5
foreach index {0 1 2 3} {
  set net [net_of [bit u_sa.reason $index]]
  set driver [driver_of $net]
  set old [wire seq_overflow_reason_old$index]
  $driver disconnect
  $driver connect $old
  if {$index in {1 3}} {
    cell seq_overflow_reason$index OR2x2 A $old B $overflow_p5 Y $net
  } else {
    cell seq_overflow_reason$index AND2x2 A $old B $overflow_q_n Y $net
  }
}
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

# ROUTING
# The nets on new cells and the nets whose pins changed lose their wires;
# every other wire stays.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/seq_overflow_congestion.rpt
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
set lines [linsert $lines $position "  u_sa.p5_seq_overflow\$_DFF_P_ SDFHx1_ASAP7_75t_L clk"]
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
report_checks -through [get_nets u_sa.seq_overflow] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.p5_sa_invalid$_DFF_P_/D}] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.fwd_valid$_SDFFE_PN0P_/D}] -path_delay max -digits 1
report_checks -to [get_pins {u_sa.p5_seq_overflow$_DFF_P_/D}] -path_delay min -digits 1
say [sta::redirect_string_end]
