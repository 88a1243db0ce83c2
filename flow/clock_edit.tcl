# CLOCK EDITS ON THE ROUTED DATABASE
# Sourced by the repair stage after extraction (the clock-tree stage sources
# it for remove_idle_clock_buffers alone). One round, judged on the
# extracted clock arrivals and slews of the routed tree:
# - clock pins over the slew limit at SS get a stronger driver where the
#   driver is a buffer, else one buffer per cluster of the pins;
# - registers on port paths more than port_window from the mean register
#   arrival of clk move: an early group to a buffer below its net, a late
#   group to a buffer of its own one level up the tree. Where a late group
#   hangs on a clock gate, the gate's clock input moves instead, and a late
#   group behind a buffer of an earlier round goes back onto its input net;
# - registers that launch failing setup paths to much earlier capture clocks
#   move one level up where their own slack allows (LATE LAUNCH below).
# get_property on the path ends of find_timing_paths stopped OpenROAD four
# times on R26's database (an assertion in the timing graph's vertex table
# three times, and a fault in expanding a path's points once), in a second
# query or after odb edits. Paths are read here from report_checks' summary instead,
# and every query comes before the first edit.
# The clock-tree stage does the same on estimated wires; on R25 its last slew
# pass put five port registers of the reorder intake behind a new buffer,
# 48 ps after the mean, after its port pass had placed them. Here the slew
# repair resizes drivers where it can, so that it adds no stage, and runs
# before the port registers are moved. Every edited net is routed again by
# the stage's incremental global and detailed route.

set clock_edit(slew_limit) 55.0
# The clocks check's port limit is 41.65 ps (a twentieth of the period); R26
# moved registers from 30 ps on, and so moved forward-data registers that lay
# within the limit 37 ps early and whose output paths it then made fail.
set clock_edit(port_window) 38.0
set clock_edit(span) 30000
set clock_edit(added) 0
set clock_edit(serial) 0
set clock_edit(resized) 0
set clock_edit(moved_up) 0
set clock_edit(moved_down) 0
set clock_edit(gates_moved) 0
set clock_edit(unmovable) 0
set clock_edit(moved_back) 0

proc ce_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}

proc ce_slow_arrival {iterm clock} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [dict get $times $clock slow]
}

proc ce_span_clusters {loads span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [ce_span_clusters [lrange $sorted 0 [expr {$middle - 1}]] $span] \
            [ce_span_clusters [lrange $sorted $middle end] $span]]
}

# One buffer per cluster of the pins in iterms, fed by net
proc ce_cluster_buffers {net iterms master prefix} {
  global clock_edit
  set block [ord::get_db_block]
  set loads [lmap iterm $iterms { list $iterm {*}[[$iterm getInst] getLocation] }]
  foreach cluster [ce_span_clusters $loads $clock_edit(span)] {
    # Names stay unique across rounds: an earlier round's buffers keep theirs
    while {[$block findInst "${prefix}_$clock_edit(serial)"] ne "NULL" || [$block findNet "${prefix}_$clock_edit(serial)_y"] ne "NULL"} {
      incr clock_edit(serial)
    }
    set name "${prefix}_$clock_edit(serial)"
    incr clock_edit(serial)
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block "${name}_y"]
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
    incr clock_edit(added)
  }
}

proc ce_net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc ce_is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}
proc ce_is_gate {inst} {
  expr {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]}
}

# Clock pins over the limit at SS, grouped by net
proc ce_slow_clock_pins {} {
  global clock_edit
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_edit(slew_limit)} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend over [[$iterm getNet] getName] $iterm
  }
  return $over
}

# A buffer's next size up, or "" at the largest
proc ce_stronger {master} {
  set order {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t
             BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t}
  if {![regexp {^(BUF\w+_ASAP7_75t)_(\w+)$} $master -> base vt]} { return "" }
  set at [lsearch -exact $order $base]
  if {$at < 0 || $at == [llength $order] - 1} { return "" }
  return "[lindex $order [expr {$at + 1}]]_$vt"
}

# over: ce_slow_clock_pins, taken before any edit. Pins that an earlier edit
# moved to another net are left out.
proc ce_fix_slew {over} {
  global clock_edit
  set block [ord::get_db_block]
  set count 0
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set iterms [lmap iterm $iterms { expr {[$iterm getNet] eq $net ? $iterm : [continue]} }]
    if {![llength $iterms]} continue
    incr count
    set driver [ce_net_driver $net]
    set stronger [expr {[ce_is_buffer $driver] ? [ce_stronger [[$driver getMaster] getName]] : ""}]
    if {$stronger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      incr clock_edit(resized)
    } else {
      ce_cluster_buffers $net $iterms BUFx8_ASAP7_75t_L clock_eco_leaf
    }
  }
  return $count
}

# Paths from report_checks' summary: a list of {start end slack}, start and
# end as pin names, or as port names with -port appended
proc ce_path_pairs {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format summary
  set text [sta::redirect_string_end]
  set pairs {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?[0-9.]+)\s*$} $line -> start skind end ekind slack]} continue
    if {$skind eq "input"} { append start -port }
    if {$ekind eq "output"} { append end -port }
    lappend pairs [list $start $end $slack]
  }
  return $pairs
}

# The instance of a pin name from ce_path_pairs, or "" for a port
proc ce_pair_inst {name} {
  if {[string match *-port $name]} { return "" }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Clock pins of the registers at the ports' ends
proc ce_port_iterms {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {clk aclk rst_core_n rst_axi_n}} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
  }
  set found {}
  set insts {}
  foreach pair [ce_path_pairs -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    lappend insts [ce_pair_inst [lindex $pair 1]]
  }
  foreach pair [ce_path_pairs -to $outputs -path_delay max -group_path_count 20000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    lappend insts [ce_pair_inst [lindex $pair 0]]
  }
  foreach inst $insts {
    if {$inst eq ""} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set found [$inst getName] $iterm }
  }
  return [dict values $found]
}

proc ce_port_offsets {iterms} {
  set mean [ce_mean_arrival clk]
  set offsets {}
  foreach iterm $iterms {
    set time [ce_slow_arrival $iterm clk]
    if {$time ne ""} { lappend offsets $iterm [expr {($time - $mean) * 1e12}] }
  }
  return $offsets
}

# offsets: ce_port_offsets, taken before any edit
proc ce_move_port_registers {offsets} {
  global clock_edit
  set block [ord::get_db_block]
  set early {}
  set late {}
  foreach {iterm offset} $offsets {
    set net [$iterm getNet]
    if {$offset < -$clock_edit(port_window)} { dict lappend early [$net getName] $iterm }
    if {$offset > $clock_edit(port_window)} { dict lappend late [$net getName] $iterm }
  }
  dict for {name loads} $early {
    ce_cluster_buffers [$block findNet $name] $loads BUFx8_ASAP7_75t_L clock_eco_port
    incr clock_edit(moved_down) [llength $loads]
  }
  dict for {name loads} $late { ce_move_up [$block findNet $name] $loads }
  return [list [dict size $early] [dict size $late]]
}

# Move the clock pins in loads, all on net, one level up the tree: back onto
# the input net of a buffer that an earlier round added, else onto a new
# buffer beside the driver (or beside the driver's driver where the pins are
# the driver's whole load), or, behind a clock gate, the gate's clock input.
proc ce_move_up {net loads} {
  global clock_edit
  set driver [ce_net_driver $net]
  # A late group behind a buffer that an earlier round added goes back
  # onto that buffer's input net, one buffer delay earlier, and the buffer
  # is removed once it drives nothing.
  if {[string match clock_eco_port_* [$driver getName]]} {
    set source [[$driver findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    incr clock_edit(moved_back) [llength $loads]
    return
  }
  if {[ce_is_gate $driver]} {
    set loads [list [$driver findITerm CLK]]
    set net [[lindex $loads 0] getNet]
    set driver [ce_net_driver $net]
    incr clock_edit(gates_moved)
  }
  if {![ce_is_buffer $driver]} {
    incr clock_edit(unmovable) [llength $loads]
    return
  }
  set source [[$driver findITerm A] getNet]
  if {[llength [$net getITerms]] <= [llength $loads] + 1} {
    set upper [ce_net_driver $source]
    if {[ce_is_buffer $upper]} { set source [[$upper findITerm A] getNet] }
  }
  ce_cluster_buffers $source $loads BUFx8_ASAP7_75t_L clock_eco_port
  incr clock_edit(moved_up) [llength $loads]
}

# LATE LAUNCH
# Registers that launch failing setup paths to a capture pin whose clock
# comes more than skew_gap earlier than theirs move one level up, where
# their own inputs have launch_room of setup slack and their outputs as much
# hold slack (ps). On R26 the CSR table-select registers came 240 ps after
# the byte clock gates that they enable (-60.7 ps), behind the table clock's
# gate and a buffer of the clock-tree stage's slew pass, and their paths to
# the table's write data failed by up to 41 ps.
set clock_edit(skew_gap) 100.0
set clock_edit(launch_room) 60.0
set clock_edit(launch_moved) 0

proc ce_clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc ce_min_pin_slack {inst names property} {
  set worst 1e9
  foreach name $names {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin eq ""} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Analysis, before any edit: the registers to move, name to clock pin
proc ce_late_launch_plan {exclude} {
  global clock_edit
  set skip {}
  foreach iterm $exclude { dict set skip [[$iterm getInst] getName] 1 }
  set late {}
  foreach pair [ce_path_pairs -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set launch [ce_pair_inst [lindex $pair 0]]
    set capture [ce_pair_inst [lindex $pair 1]]
    if {$launch eq "" || $capture eq "" || [[$launch getMaster] isBlock]} continue
    if {[dict exists $skip [$launch getName]] || [dict exists $late [$launch getName]]} continue
    set launch_clock [ce_clock_iterm $launch]
    set capture_clock [ce_clock_iterm $capture]
    if {$launch_clock eq "" || $capture_clock eq ""} continue
    set t_launch [ce_slow_arrival $launch_clock clk]
    set t_capture [ce_slow_arrival $capture_clock clk]
    if {$t_launch eq "" || $t_capture eq ""} continue
    if {($t_launch - $t_capture) * 1e12 <= $clock_edit(skew_gap)} continue
    if {[ce_min_pin_slack $launch {D SE SI} slack_max] < $clock_edit(launch_room)} continue
    if {[ce_min_pin_slack $launch {Q QN} slack_min] < $clock_edit(launch_room)} continue
    dict set late [$launch getName] $launch_clock
  }
  return $late
}

proc ce_move_late_launch {late} {
  global clock_edit
  set groups {}
  dict for {name iterm} $late {
    # Relocated registers have clock stages of their own
    if {[info exists ::relocated] && [dict exists $::relocated $name]} continue
    if {[$iterm getNet] eq "NULL"} { incr clock_edit(unmovable); continue }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set block [ord::get_db_block]
  dict for {name loads} $groups {
    # Behind a clock gate the whole gated group would move, whose slack
    # was not looked at
    if {[ce_is_gate [ce_net_driver [$block findNet $name]]]} {
      incr clock_edit(unmovable) [llength $loads]
      dict unset groups $name
      continue
    }
    ce_move_up [$block findNet $name] $loads
    incr clock_edit(launch_moved) [llength $loads]
  }
  return [dict size $groups]
}

proc ce_spread {offsets} {
  set values [lmap {iterm offset} $offsets { set offset }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Buffers on clock nets whose loads have all moved to other buffers drive
# nothing; they are removed, and so is any buffer that is left without a
# load by that, until none is left. R25's tree kept 30 such buffers of the
# slew and port passes, whose empty nets carried no parasitics.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      # The tree builder's dummy loads (clkload*) have no output net and stay
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
      lappend idle [list $inst $output]
    }
    if {![llength $idle]} break
    foreach entry $idle {
      lassign $entry inst output
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# SIGNAL SLEW SPLIT
# Signal nets whose load pins come over split_slew at SS on the extracted
# wires: those pins get one buffer per 30 um cluster, fed from the net. On
# R26 the scan_en segment to the reorder unit's link clock gates (85 loads,
# a BUFx24 with 36 ps at its output) read 320 to 325 ps at the gates' SE
# pins through its routed wire, and repair_design, which judges a rebuffered
# net on Steiner estimates, left it.
set clock_edit(split_slew) 290.0
set clock_edit(split_nets) 0
set clock_edit(split_pins) 0

# Analysis, before any edit: net name to the list of its slow load pins
proc sig_slow_loads {} {
  global clock_edit
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 3} continue
    set slow {}
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $clock_edit(split_slew)} { lappend slow $iterm }
    }
    if {[llength $slow]} { dict set found [$net getName] $slow }
  }
  return $found
}

proc sig_split_slow_loads {found} {
  global clock_edit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  dict for {name iterms} $found {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterms [lmap iterm $iterms { expr {[$iterm getNet] eq $net ? $iterm : [continue]} }]
    if {![llength $iterms]} continue
    set loads [lmap iterm $iterms { list $iterm {*}[[$iterm getInst] getLocation] }]
    foreach cluster [ce_span_clusters $loads $clock_edit(span)] {
      # A buffer for one far load keeps the long wire and adds a stage: on
      # R29 one went in front of R28's on rx_data[334]'s net, whose pin still
      # saw 300 ps, and added 22 ps to a path that sign-off then read at
      # -59.2 ps. Single loads are left to the wire's own repair.
      if {[llength $cluster] < 2} continue
      while {[$block findInst "eco_slew_$clock_edit(serial)"] ne "NULL" || [$block findNet "eco_slew_$clock_edit(serial)_y"] ne "NULL"} {
        incr clock_edit(serial)
      }
      set bname "eco_slew_$clock_edit(serial)"
      incr clock_edit(serial)
      set buffer [odb::dbInst_create $block $master $bname]
      set out [odb::dbNet_create $block "${bname}_y"]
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
      incr clock_edit(split_pins) [llength $cluster]
    }
    incr clock_edit(split_nets)
  }
  return $clock_edit(split_nets)
}
