source [file dirname [info script]]/load.tcl
# Placement and the tree estimate at the platform's wire RC: at 1.15 times
# it, the tree's port-register balance ended 158 to 230 ps late on both R25's
# placement and a placement made at 1.15, against 48 ps at the platform's RC
# on either thread count (probes on the tree stage, runs/r39_clean_make.rst).
set signal_rc_scale 1.0
read_stage 3_place
read_constraints $root/constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the tree here; after
# it, each gets a buffer of its own on the register leaf nearest to it.
set sram_clocks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# CLOCK GATE SPLIT
# A gate with hundreds of registers gets a deep tree of its own below it,
# which the tree builder does not balance against the small gates: on R10 the
# header store's registers arrived 123 ps after the mean. Gates with more than
# 64 registers are split into copies with the same inputs, each taking one
# cluster of the registers. The clusters halve the registers across the
# longer side of their bounding box until each holds at most 64. R16's
# clusters, columns by x and then rows by y, were up to 246 um tall, and
# their subtrees drove clock pins at up to 209 ps at TT (estimated wires).
# A cluster wider than 80 um half perimeter is cut again at its widest gap:
# on R44's first trees a header store copy took registers 130 um apart, with
# the gate between them, and clocked them 90 ps late.
set gate_fanout 64
set split_span 80000
set split_gates 0
set split_copies 0
proc bisect {loads limit span} {
  set count [llength $loads]
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $span} { return [list $loads] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  if {$count <= $limit} {
    set first 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set first $i
      }
    }
  } else {
    set parts [expr {int(ceil(double($count) / $limit))}]
    set first [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  }
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $limit $span] [bisect [lrange $sorted $first end] $limit $span]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
  }
  if {[llength $loads] <= $gate_fanout} continue
  set groups [bisect $loads $gate_fanout $split_span]
  set copy 0
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$copy"]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gclk getName]_split$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sx 0; set sy 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sx $x; incr sy $y
    }
    $clone setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr copy
  }
  incr split_gates
  incr split_copies $copy
}
puts "clock gate split: $split_gates gates over $gate_fanout registers, $split_copies copies added"
detailed_placement

# The copies share their gate's enable net, which now reaches a cluster of
# gates across the block: unbuffered, one such net took 1 ns to switch on a
# probe of R12's placement. repair_design buffers these nets before the tree.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# TREE
# The tree is built without double-spacing rules. With them, global routing
# spent its extra iterations taking the rules off clock net by clock net and
# did not converge in an hour; without them it converged in two minutes.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM CLOCKS
# Each SRAM clock pin gets a BUFx16f near it, fed by a BUFx12f that sits at
# the driver of an ungated tree net. The net is a near one whose arrival
# leaves room for the two buffers and the wires, so that the SRAM is clocked
# a little ahead of the registers' mean and its pin sees a short edge. The
# first pick assumes 70 ps for the pair.
estimate_parasitics -placement
set ::clock_tree_built 1
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}

proc slow_arrival {iterm clock} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [dict get $times $clock slow]
}

proc tree_nets {clock_net clock} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $clock_net]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set driver [$inst findITerm Y]
      set out [$driver getNet]
      if {$out eq "NULL"} continue
      lappend queue $out
      set arrival [slow_arrival $driver $clock]
      if {$arrival eq ""} { error "no arrival at [$inst getName]/Y" }
      lappend found [list $out {*}[$inst getLocation] $arrival]
    }
  }
  return $found
}

# A source's SRAM arrival is predicted as its own arrival plus offset, plus
# slope (ps/um) times its distance from the pin buffer. Near sources are
# preferred, because a long wire before the pin buffer slows the edge; the
# reach widens only while no source comes within 10 ps of the target.
proc pick_source {candidates px py want offset slope} {
  set best ""
  foreach reach {60 120 240 100000} {
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
      if {$distance > $reach} continue
      set miss [expr {abs($arrival * 1e12 + $offset + $slope * $distance - $want * 1e12)}]
      set cost [expr {$miss + 0.05 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
        set best_miss $miss
      }
    }
    if {$best ne "" && $best_miss < 10.0} { return $best }
  }
  return $best
}

# The SRAMs' read paths are the longest in the design, and their 50 ps hold
# time is met with fewer buffers when they are clocked early.
set sram_clock_lead 30
set dbu [$block getDbUnitsPerMicron]
set drive_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set target [expr {[mean_arrival clk] - $sram_clock_lead * 1e-12}]
set candidates [tree_nets [lindex [lindex $sram_clocks 0] 1] clk]
foreach entry $sram_clocks {
  if {[lindex $entry 1] ne [lindex [lindex $sram_clocks 0] 1]} { error "SRAM clock pins on more than one clock net" }
}
set target_of {}
foreach entry $sram_clocks { dict set target_of [[[lindex $entry 0] getInst] getName] $target }
set arrival_of {}
foreach candidate $candidates { dict set arrival_of [[lindex $candidate 0] getName] [lindex $candidate 3] }
puts [format "SRAM clocks: %d pins, %d tree nets, target %.1f ps" [llength $sram_clocks] [llength $candidates] [expr {$target * 1e12}]]

# Pin buffers go beside the pin, and legalizing takes them to the nearest
# row; the pin channels have none.
set index 0
set buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm clock_net
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [[$iterm getInst] getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu)}]
  } else {
    set bx [expr {[$box xMax] + round(($macro_halo + 0.5) * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $pin_master "sram_clock_$index"]
  set net [odb::dbNet_create $block "sram_clock_${index}_y"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  lappend buffers [list $iterm $buffer]
  incr index
}
detailed_placement

set index 0
set pairs {}
foreach entry $buffers {
  lassign $entry iterm buffer
  lassign [$buffer getLocation] lx ly
  set pin [$iterm getBBox]
  set pin_wire [expr {(abs([$pin xMin] - $lx) + abs([$pin yMin] - $ly)) / 1000.0}]
  set source [pick_source $candidates $lx $ly $target [expr {60.0 + 0.4 * $pin_wire}] 0.4]
  lassign $source source_net sx sy
  set drive [odb::dbInst_create $block $drive_master "sram_clock_drive_$index"]
  set link [odb::dbNet_create $block "sram_clock_${index}_a"]
  $link setSigType CLOCK
  [$drive findITerm A] connect $source_net
  [$drive findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  $drive setLocation $sx $sy
  $drive setPlacementStatus PLACED
  lappend pairs [list $iterm $drive $lx $ly]
  incr index
}

proc sram_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "no clock arrival at [get_full_name $pin]" }
  return [dict get $times clk slow]
}

# Each pick measures every pair and keeps its own offset, with the slope
# fitted over all pairs, and moves the pairs more than 10 ps off their target.
proc source_distance {drive px py} {
  lassign [$drive getLocation] x y
  return [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
}
proc tune_pairs {first last} {
  global pairs candidates arrival_of target_of
  for {set pick $first} {$pick <= $last} {incr pick} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set samples {}
    foreach pair $pairs {
      lassign $pair iterm drive px py
      set source_arrival [dict get $arrival_of [[[$drive findITerm A] getNet] getName]]
      lappend samples [list [source_distance $drive $px $py] [expr {([sram_arrival $iterm] - $source_arrival) * 1e12}]]
    }
    set n [llength $samples]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach sample $samples {
      lassign $sample x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
    }
    set spread [expr {$n * $sxx - $sx * $sx}]
    set slope [expr {$spread > 0 ? ($n * $sxy - $sx * $sy) / $spread : 0.4}]
    set slope [expr {min(max($slope, 0.2), 0.8)}]
    set moved 0
    foreach pair $pairs sample $samples {
      lassign $pair iterm drive px py
      set want [dict get $target_of [[$iterm getInst] getName]]
      if {abs([sram_arrival $iterm] - $want) < 10e-12} continue
      lassign $sample distance extra
      set source [pick_source $candidates $px $py $want [expr {$extra - $slope * $distance}] $slope]
      lassign $source source_net x y
      if {[[[$drive findITerm A] getNet] getName] eq [$source_net getName]} continue
      set input [$drive findITerm A]
      $input disconnect
      $input connect $source_net
      $drive setLocation $x $y
      incr moved
    }
    puts [format "SRAM clocks: pick %d, slope %.3f ps/um, %d pairs moved" $pick $slope $moved]
    if {!$moved} break
  }
}
tune_pairs 2 4

# SRAM SKEW
# An SRAM whose input or output paths miss by less than a margin is moved
# along the tree toward the side with slack, by what that side needs but never
# past the point where both sides have equal slack; where both sides miss it
# goes to that point. On R12 the sequence banks' write data missed by up to
# 112 ps while their read paths missed by at most 38. R18 moved every counter
# bank 60 ps later by half the difference although both of its sides passed,
# and each picosecond later is a picosecond more hold delay on every SRAM
# input, so an SRAM whose sides both pass now stays where it is.
# The shift stays within -30 to +60 ps. Slacks are in the timer's unit, ps.
set skew_margin 25.0
proc sram_shift {slack_in slack_out} {
  global skew_margin
  set balance [expr {($slack_out - $slack_in) / 2}]
  if {$slack_in >= $skew_margin && $slack_out >= $skew_margin} {
    set shift 0.0
  } elseif {$slack_in < $skew_margin && $slack_out < $skew_margin} {
    set shift $balance
  } elseif {$slack_in < $skew_margin} {
    set shift [expr {min($skew_margin - $slack_in, $balance)}]
  } else {
    set shift [expr {max($slack_out - $skew_margin, $balance)}]
  }
  return [expr {min(max($shift, -30.0), 60.0)}]
}
proc pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
estimate_parasitics -placement
foreach pair $pairs {
  set name [[[lindex $pair 0] getInst] getName]
  set pins [get_pins -quiet "$name/*"]
  set inputs {}
  set outputs {}
  foreach pin $pins {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk rclk wclk}} continue
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
  }
  set slack_in [pin_slack $inputs]
  set slack_out [pin_slack $outputs]
  if {$slack_in eq "" || $slack_out eq ""} continue
  set shift [sram_shift $slack_in $slack_out]
  dict set target_of $name [expr {$target + $shift * 1e-12}]
  puts [format "SRAM skew %-32s in %6.1f ps, out %6.1f ps, shift %5.1f ps" $name $slack_in $slack_out $shift]
}
tune_pairs 5 8

estimate_parasitics -placement
sta::worst_slack_cmd max
set offsets {}
foreach pair $pairs {
  lassign $pair iterm drive px py
  set offset [expr {([sram_arrival $iterm] - [dict get $target_of [[$iterm getInst] getName]]) * 1e12}]
  lappend offsets $offset
  set pin [$iterm getBBox]
  puts [format "SRAM clock %-32s %6.1f ps off target, source %5.1f um from the pin buffer, pin buffer %5.1f um from the pin" \
    [[$iterm getInst] getName] $offset [source_distance $drive $px $py] [expr {(abs([$pin xMin] - $px) + abs([$pin yMin] - $py)) / 1000.0}]]
}
puts [format "SRAM clocks: arrival minus target %.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# TREE BALANCE
# The tree builder times each clock alone, and the small axi_clk tree came
# out about 320 ps earlier than clk's, which every crossing then saw as
# skew. Buffers are chained at the aclk root until both trees have the same
# mean register arrival at the slow corner.
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm aclk] getNet]
set added 0
proc add_balance_buffer {} {
  global block balance_master port_net added
  set loads {}
  foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  set buffer [odb::dbInst_create $block $balance_master "clock_balance_$added"]
  set net [odb::dbNet_create $block "clock_balance_${added}_y"]
  $net setSigType CLOCK
  foreach load $loads { $load disconnect ; $load connect $net }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}

# One buffer gives the delay of a step, all but one of the estimated rest go
# in at once, and single buffers close what is left.
set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
add_balance_buffer
estimate_parasitics -placement
set step [expr {$gap - ([mean_arrival clk] - [mean_arrival axi_clk])}]
set gap [expr {$gap - $step}]
if {$step <= 0} { error "a balance buffer at the aclk root added no delay" }
for {set i 1} {$i < round($gap / $step)} {incr i} { add_balance_buffer }
estimate_parasitics -placement
set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
while {$gap > $step / 2 && $added < 40} {
  add_balance_buffer
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
}
puts [format "tree balance: %d buffers at the aclk root, clk minus axi_clk %.1f ps" $added [expr {$gap * 1e12}]]

# CLOCK PIN SLEW
# Clock pins may see at most 60 ps of slew at the typical corner. On R16 the
# routed wires gave 188 pins over it, on upper tree nets up to 190 um long
# that also drove registers; routed slews came out up to 1.5 times the
# estimate (one in ten pins) and slow slews 1.14 times typical. Pins over
# 45 ps at the slow corner are therefore grouped into clusters of at most
# 30 um half perimeter, and each cluster gets a buffer at its centroid, fed
# by the pins' own clock net. This runs before the port registers are moved,
# after each round of moves and at the end.
set slew_limit 45.0
set cluster_span 30000
set buffers_added 0
proc span_clusters {loads span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [span_clusters [lrange $sorted 0 [expr {$middle - 1}]] $span] [span_clusters [lrange $sorted $middle end] $span]]
}

# One buffer per cluster of the clock pins in iterms, fed by net
proc cluster_buffers {net iterms master prefix} {
  global block cluster_span buffers_added
  set loads [lmap iterm $iterms { list $iterm {*}[[$iterm getInst] getLocation] }]
  foreach cluster [span_clusters $loads $cluster_span] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$buffers_added"]
    set out [odb::dbNet_create $block "${prefix}_${buffers_added}_y"]
    $out setSigType CLOCK
    set sx 0
    set sy 0
    foreach load $cluster {
      lassign $load iterm x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr buffers_added
  }
}

proc fix_clock_slew {rounds} {
  global block slew_limit
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $slew_limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
    puts [format "clock pin slew: round %d, %d nets with pins over %.0f ps" $round [dict size $over] $slew_limit]
    if {![dict size $over]} break
    dict for {name iterms} $over { cluster_buffers [$block findNet $name] $iterms BUFx8_ASAP7_75t_L clock_leaf }
  }
}
fix_clock_slew 3

# PORT REGISTERS
# Registers on port paths must be clocked within 41.65 ps of the mean
# register arrival at every corner. Behind the split gates R18's came out up
# to 83 ps early (p0_meta, desc_data, intake_seq) and 66 ps late (exc_pick).
# An early group on a clock net moves to a buffer below that net, one more
# buffer each round. A late group moves to a buffer of its own fed by the
# input net of its driver, or of the driver above when that driver is one of
# these buffers. Moving late registers straight onto the upper net, as a
# first try did, left them on 130 um nets with 80 ps of slew. A group moved
# onto a gate's output net upsizes the gate to ICGx4: on R44's first
# tree ten such buffers hung on one ICGx1 copy of a header store gate, whose
# output switched in 484 ps and clocked its registers 250 ps late.
set port_window 25.0
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in {clk aclk rst_core_n rst_axi_n}} continue
  lappend functional_inputs $port
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend functional_outputs $port }
}
set port_pins {}
foreach path [find_timing_paths -from $functional_inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $functional_outputs -path_delay max -group_path_count 20000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}
set port_insts {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set port_insts [$inst getName] $iterm }
}
set port_iterms [dict values $port_insts]
puts "port registers: [llength $port_iterms] clock pins"
proc port_offsets {} {
  global port_iterms
  set mean [mean_arrival clk]
  set offsets {}
  foreach iterm $port_iterms {
    set time [slow_arrival $iterm clk]
    if {$time ne ""} { lappend offsets $iterm [expr {($time - $mean) * 1e12}] }
  }
  return $offsets
}
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}
set gates_upsized 0
proc upsize_gate {net} {
  global gates_upsized
  set gate [net_driver $net]
  if {$gate eq "" || ![string match ICGx1_* [[$gate getMaster] getName]]} return
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  incr gates_upsized
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set early {}
  set late {}
  foreach {iterm offset} [port_offsets] {
    set net [$iterm getNet]
    if {$offset < -$port_window} { dict lappend early [$net getName] $iterm }
    if {$offset > $port_window} { dict lappend late [$net getName] $iterm }
  }
  puts [format "port registers: round %d, %d nets early, %d nets late" $round [dict size $early] [dict size $late]]
  if {![dict size $early] && ![dict size $late]} break
  dict for {name iterms} $early {
    upsize_gate [$block findNet $name]
    cluster_buffers [$block findNet $name] $iterms BUFx8_ASAP7_75t_L clock_port
  }
  dict for {name iterms} $late {
    set driver [net_driver [$block findNet $name]]
    if {![is_buffer $driver]} continue
    set source [[$driver findITerm A] getNet]
    if {[string match clock_port_* [$driver getName]]} {
      set driver [net_driver $source]
      if {![is_buffer $driver]} continue
      set source [[$driver findITerm A] getNet]
    }
    upsize_gate $source
    cluster_buffers $source $iterms BUFx8_ASAP7_75t_L clock_port
  }
  fix_clock_slew 1
}
fix_clock_slew 2
source $root/flow/clock_edit.tcl
puts "clock buffers left without loads and removed: [remove_idle_clock_buffers]"
estimate_parasitics -placement
set spread [lmap {iterm offset} [port_offsets] { set offset }]
puts [format "port registers: %d registers from %.1f to %.1f ps off the mean" \
  [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
puts "clock buffers added for slew and port registers: $buffers_added, clock gates upsized: $gates_upsized"
# The repair rounds move port registers by a few tens of picoseconds at
# most (R26 to R31), so a tree beyond 60 ps is not routed.
set port_limit 60.0
if {[tcl::mathfunc::max {*}[lmap offset $spread { expr {abs($offset)} }]] > $port_limit} {
  check_fail [format "port registers %.1f to %.1f ps off the mean, limit %.0f ps" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $port_limit]
  finish_checks cts 4_cts
}
global_connect

# REPAIR
# Port delays now count from the mean register arrival, so the SDC is read
# again with the tree in place and its wires estimated.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# Setup holds 15 ps, the cost of R31's route at the worst path; the rest of
# R25's bias (-28.1 ps here, -81.9 ps at sign-off after the route) is left
# to the global-route repair at 1.15 times the RC. Hold holds 10 ps. At 25 ps
# the repair ran 38 minutes for 39 buffers, ended at -1.0 ps and took setup
# from +1.8 to -28.8 ps; at 10 ps it took 6 minutes and met its margin, and
# setup read -28.4 ps once its buffers were legalized (R41). Global route
# repairs hold again, but each buffer there reroutes, so the bulk is repaired
# here.
repair_timing -setup -setup_margin 15 -skip_last_gasp

# The kit's delay cells are kept out of mapping with the other xp sizes, but
# each gives the hold delay of two or three buffers, so hold repair may use
# them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/cts.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts.rpt
report_tns -digits 1 >> $report_dir/cts.rpt
report_clock_skew -digits 1 >> $report_dir/cts.rpt
report_design_area >> $report_dir/cts.rpt
report_checks -path_delay max > $report_dir/cts_worst.rpt
report_checks -path_delay min >> $report_dir/cts_worst.rpt

# CHECKS
set_case_analysis 0 [get_ports scan_en]
check_constrained
check_macros $min_channel
global_connect
check_supplies
finish_checks cts 4_cts
write_stage 4_cts
