set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
set view_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]]
set corner_tag [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set def_file [expr {[info exists ::env(VIEWS_DEF)] ? $::env(VIEWS_DEF) : "$build_dir/6_final.def"}]
set report_file [expr {[info exists ::env(VIEWS_REPORT)] ? $::env(VIEWS_REPORT) : "$report_dir/views_check_$corner_tag.rpt"}]
set corner [dict get {SS slow TT typical FF fast} $corner_tag]
set mode func

# A report left from an earlier run must not stand for this one
file delete $report_file
file mkdir [file dirname $report_file]
set report_lines {}
set failures {}

proc emit {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc fail {message} {
  global failures
  emit "FAIL $message"
  lappend failures $message
}

proc finish {} {
  global failures report_lines report_file
  set handle [open $report_file w]
  puts $handle [join $report_lines \n]
  if {[llength $failures]} {
    puts $handle "FAIL [llength $failures] failure(s)"
    close $handle
    error "views_check: [llength $failures] failure(s), see $report_file"
  }
  puts $handle PASS
  close $handle
  puts "views_check: PASS, see $report_file"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc read_text {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

# VIEW FILES
emit "views of $view_dir at $corner_tag"
set view_files {}
foreach suffix {.gds .lef .v _physical.v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib} {
  set name $view_dir/$design$suffix
  if {![file readable $name] || [file size $name] == 0} {
    fail "view $design$suffix is missing or empty"
  }
}
if {![file readable $def_file]} { fail "die area: cannot read $def_file" }
if {[llength $failures]} { finish }

# DIE AREA
# Taken from the finish stage's DEF, which is written with the database that
# the views come from
set die {}
set dbu 0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    foreach {x y} [regexp -all -inline {[-\d]+} $points] { lappend die [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] }
    break
  }
  if {[regexp {^\s*COMPONENTS} $line]} break
}
close $handle
if {[llength $die] < 4 || !$dbu} {
  fail "die area: no DIEAREA in $def_file"
  finish
}
if {[llength $die] == 4} {
  lassign $die x0 y0 x1 y1
  set die [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set xs {}
set ys {}
foreach {x y} $die { lappend xs $x; lappend ys $y }
set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set die_area 0.0
set count [expr {[llength $die] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set die_area [expr {$die_area + [lindex $die [expr {2 * $i}]] * [lindex $die [expr {2 * $j + 1}]] - [lindex $die [expr {2 * $j}]] * [lindex $die [expr {2 * $i + 1}]]}]
}
set die_area [expr {abs($die_area) / 2}]
emit [format "die: %.3f x %.3f um bounding box, %d corners, %.1f um2 inside the outline" $die_width $die_height $count $die_area]

# Even-odd test of a point against the outline
proc inside_die {x y} {
  global die count
  set inside 0
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $die [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $die [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# ABSTRACT
read_lef $tech_lef
foreach lef [cell_lefs $vt_all] { read_lef $lef }
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF: no macro $design in $design.lef"
  finish
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $lef_dbu}]
set lef_height [expr {double([$master getHeight]) / $lef_dbu}]
emit [format "LEF: macro %s, class %s, size %.3f x %.3f um" $design [$master getType] $lef_width $lef_height]
if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
  fail [format "LEF size %.3f x %.3f um differs from the die's %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
}

set lef_pins {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
    }
    dict set supply $name [list $use $layers]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    fail "LEF: no supply pin $name"
    continue
  }
  lassign [dict get $supply $name] found layers
  emit "LEF: $name $found, shapes [dict map {layer shapes} $layers {set shapes}]"
  if {$found ne $use} { fail "LEF: $name is USE $found, expected $use" }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} { fail "LEF: supply pin $name has no shape on $layer" }
  }
}

# Obstructions must stay inside the outline, so that the notch stays free
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  set x0 [expr {double([$box xMin]) / $lef_dbu}]
  set y0 [expr {double([$box yMin]) / $lef_dbu}]
  set x1 [expr {double([$box xMax]) / $lef_dbu}]
  set y1 [expr {double([$box yMax]) / $lef_dbu}]
  # Corners taken 1 nm inside, since the outline's own edges are ambiguous
  foreach {x y} [list [expr {$x0 + 0.001}] [expr {$y0 + 0.001}] [expr {$x1 - 0.001}] [expr {$y0 + 0.001}] \
      [expr {$x1 - 0.001}] [expr {$y1 - 0.001}] [expr {$x0 + 0.001}] [expr {$y1 - 0.001}]] {
    if {![inside_die $x $y]} {
      fail [format "LEF: obstruction on %s (%.3f %.3f %.3f %.3f) leaves the outline" $layer $x0 $y0 $x1 $y1]
      break
    }
  }
}
emit "LEF: obstructions on [llength [dict keys $obstructed]] layers ([join [dict keys $obstructed]])"

# LIBERTY
foreach lib [corner_libs $corner $vt_all] { read_liberty $lib }
set model_lib $view_dir/${design}_$corner_tag.lib
read_liberty $model_lib
set lib_pins {}
foreach port [get_lib_pins ${design}_$corner_tag/$design/*] {
  if {[sta::LibertyPort_is_bus $port]} continue
  dict set lib_pins [sta::LibertyPort_name $port] [get_property $port direction]
}

# The reader keeps pg_pins apart from the ports, so they are read from the text
set lib_text [read_text $model_lib]
set lib_supply {}
foreach {group name type} [regexp -all -inline {pg_pin\("(\w+)"\)\s*\{[^\}]*pg_type\s*:\s*(\w+);} $lib_text] {
  lappend lib_supply "$name $type"
}
emit "Liberty: cell $design of ${design}_$corner_tag, [dict size $lib_pins] signal pins, supply pins [join [lsort $lib_supply] ", "]"
if {[lsort $lib_supply] ne {{VDD primary_power} {VSS primary_ground}}} {
  fail "Liberty: supply pins are '[join [lsort $lib_supply] ", "]', expected VDD primary_power and VSS primary_ground"
}

# NETLIST
read_verilog $view_dir/$design.v
link_design $design
set net_pins {}
foreach port [get_ports *] {
  dict set net_pins [get_full_name $port] [get_property $port direction]
}
emit "netlist: [dict size $net_pins] ports"

# PINS
set mismatches 0
dict for {name direction} $net_pins {
  foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
    if {![dict exists $pins $name]} {
      fail "$view: no pin $name"
      incr mismatches
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$view: pin $name is [dict get $pins $name], the netlist's port is $direction"
      incr mismatches
    }
  }
}
foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
  foreach name [dict keys $pins] {
    if {![dict exists $net_pins $name]} {
      fail "$view: pin $name is not a port of the netlist"
      incr mismatches
    }
  }
}
set inputs 0
set outputs 0
dict for {name direction} $net_pins {
  if {$direction eq "input"} { incr inputs } elseif {$direction eq "output"} { incr outputs }
}
emit "pins: $inputs inputs and $outputs outputs, $mismatches mismatches between netlist, LEF and Liberty"

# Timing against a model whose pins disagree would only repeat the mismatch
if {[llength $failures]} { finish }

# MODEL ARCS
# Read from the Liberty text: setup and hold constraints on inputs,
# clock-to-output tables on outputs, clock insertion on the clock ports
set arcs {}
set pin ""
set type ""
set table ""
set index {}
foreach line [split $lib_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} continue
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set related ""
    continue
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "Liberty: pin $pin has an arc of type $type, which this check does not compare"
    }
    continue
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index {}
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    set index [split [string map {" " ""} $values] ,]
    continue
  }
  if {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    set values [split [string map {" " ""} $values] ,]
    if {$type eq "" || $table eq ""} {
      fail "Liberty: values outside a timing group at pin $pin"
      continue
    }
    if {$table in {rise_transition fall_transition}} continue
    dict lappend arcs $pin [list $type $related $index $values]
  }
}
if {![dict size $arcs]} {
  fail "Liberty: no timing arcs parsed from $model_lib"
  finish
}

# Linear interpolation in a one-dimensional table, extended past its ends
proc table_at {index values load} {
  if {[llength $index] != [llength $values] || [llength $values] < 2} { error "table of [llength $values] values on [llength $index] loads" }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# FLAT TIMING
# The netlist with its SPEF and the mode's SDC as handed off, read without
# the port drivers, as the model was written. Each port path is reduced to
# the figure of the model's arc: setup and hold margins against the clock
# at its port, and the output's arrival after the launching clock edge.
read_spef $view_dir/$design.spef
set sdc_text [read_text $view_dir/${design}_$mode.sdc]
set loads {}
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $sdc_text] {
  dict set loads $port $load
}
set drivers [regsub -all -line {^set_driving_cell .*$} $sdc_text "" sdc_text]
set flat_sdc [file rootname $report_file]_$mode.sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $sdc_text
close $handle
read_sdc $flat_sdc
emit "flat: $design.v, $design.spef, ${design}_$mode.sdc without its $drivers set_driving_cell lines, [dict size $loads] output loads"

proc group_of {name direction} {
  regexp {^([a-z]+)_} $name -> prefix
  return "$prefix [expr {$direction eq "input" ? "in" : "out"}]"
}

# Model figures in ps: the larger of rise and fall, clock-to-output at the
# SDC's load
set model {}
dict for {name direction} $net_pins {
  if {![dict exists $arcs $name]} continue
  foreach arc [dict get $arcs $name] {
    lassign $arc type related index values
    switch $type {
      setup_rising { set kind setup }
      hold_rising { set kind hold }
      rising_edge { set kind output }
      default { continue }
    }
    if {$kind eq "output"} {
      if {![dict exists $loads $name]} {
        fail "SDC: no set_load on output $name"
        continue
      }
      set value [table_at $index $values [dict get $loads $name]]
    } else {
      set value [lindex $values 0]
    }
    if {![dict exists $model $name $kind] || $value > [dict get $model $name $kind]} {
      dict set model $name $kind $value
    }
  }
}

# Edge less uncertainty, and the model's margin, of a register check's path:
# data delay from the port less the clock's latency, plus the setup time
# (for hold the reverse, plus the hold time)
proc end_margin {end kind} {
  set path [sta::PathEnd_path $end]
  set delay [expr {[sta::Path_arrival $path] - [sta::Path_arrival [sta::Path_start_path $path]]}]
  set latency [sta::PathEnd_target_clk_delay $end]
  set check [sta::PathEnd_margin $end]
  set required [sta::PathEnd_data_required_time $end]
  if {$kind eq "setup"} {
    return [list [expr {$required - $latency + $check}] [expr {$delay - $latency + $check}]]
  }
  return [list [expr {$required - $latency - $check}] [expr {$latency - $delay + $check}]]
}

proc worst_end {ports side kind label} {
  set ends [find_timing_paths -from [get_ports $ports] -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  if {![sta::PathEnd_is_check $end]} {
    fail "flat: the worst $kind path of $label ends at [get_full_name [sta::PathEnd_pin $end]], not at a register"
    return ""
  }
  return $end
}

proc flat_figures {} {
  global net_pins
  set figures {}

  # Inputs: one filtered search per group gives the capture edge less the
  # uncertainty, and the required time at each port then gives its margin.
  # Where a group's ports reach registers of different clocks (scan_in), the
  # two disagree, and each port is searched on its own instead.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set groups {}
  dict for {name direction} $net_pins {
    if {$direction ne "input" || [string match rst_* $name] || $name in $clock_ports} continue
    dict lappend groups [group_of $name $direction] $name
  }
  dict for {group names} $groups {
    foreach {side kind} {max setup min hold} {
      set end [worst_end $names $side $kind $group]
      if {$end eq ""} continue
      lassign [end_margin $end $kind] edge worst
      set margins {}
      foreach name $names {
        set pin [sta::get_port_pin [get_ports $name]]
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set slack [sta::time_ui_sta $slack]
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
        if {$path eq "NULL" || $path eq ""} {
          fail "flat: $name has a $kind slack but no arrival"
          continue
        }
        set arrival [sta::Path_arrival $path]
        set required [expr {$kind eq "setup" ? $arrival + $slack : $arrival - $slack}]
        dict set margins $name [expr {$kind eq "setup" ? $edge - $required : $required - $edge}]
      }
      set largest [expr {[dict size $margins] ? [tcl::mathfunc::max {*}[dict values $margins]] : ""}]
      if {$largest eq "" || abs($largest - $worst) > 1e-15} {
        emit [format "flat: %s %s, the worst path (%.1f ps) is not the largest margin from the required times (%s), so each port is searched on its own" \
          $group $kind [ps $worst] [expr {$largest eq "" ? "none" : [format "%.1f ps" [ps $largest]]}]]
        set margins {}
        foreach name $names {
          set end [worst_end $name $side $kind $name]
          if {$end ne ""} { dict set margins $name [lindex [end_margin $end $kind] 1] }
        }
      }
      dict for {name margin} $margins { dict set figures $name $kind [ps $margin] }
    }
  }

  # Outputs: both clocks rise at 0, and a path's own arrival leaves out the
  # launching edge's place in the common period, so it is the clock-to-output
  dict for {name direction} $net_pins {
    if {$direction ne "output"} continue
    foreach {side kind} {max output min output_min} {
      set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {![sta::PathEnd_is_output_delay $end]} continue
      dict set figures $name $kind [ps [sta::Path_arrival [sta::PathEnd_path $end]]]
    }
  }
  return $figures
}

set derated [flat_figures]
unset_timing_derate
set plain [flat_figures]

# COMPARISON
# Model against the flat netlist without derates, which the model leaves
# out; the derated flat figure shows what OCV adds on top
set rows {}
set differences {}
set compared 0
dict for {name direction} $net_pins {
  if {[string match rst_* $name]} continue
  set kinds [expr {$direction eq "input" ? {setup hold} : {output}}]
  foreach kind $kinds {
    set in_model [dict exists $model $name $kind]
    set in_flat [dict exists $plain $name $kind]
    if {$in_model && !$in_flat} {
      fail "$name: the model has a $kind arc, the flat netlist no such path"
      continue
    }
    if {$in_flat && !$in_model} {
      fail "$name: the flat netlist has a $kind path, the model no arc"
      continue
    }
    if {!$in_model} continue
    incr compared
    set group [group_of $name $direction]
    set value [dict get $model $name $kind]
    set flat [dict get $plain $name $kind]
    set with_derates [dict get $derated $name $kind]
    set difference [expr {$value - $flat}]
    lappend differences [list $difference $name $kind]
    set key "$group $kind"
    set row [expr {[dict exists $rows $key] ? [dict get $rows $key] : {}}]
    dict incr row ports
    foreach {column figure} [list model $value flat $flat derated $with_derates] {
      if {![dict exists $row $column] || $figure > [dict get $row $column]} { dict set row $column $figure }
    }
    if {![dict exists $row difference] || abs($difference) > abs([dict get $row difference])} {
      dict set row difference $difference
      dict set row port $name
    }
    if {$kind eq "output" && [dict exists $plain $name output_min]} {
      set early [dict get $plain $name output_min]
      if {![dict exists $row early] || $early < [dict get $row early]} { dict set row early $early }
    }
    dict set rows $key $row
  }
}
if {!$compared} { fail "comparison: no port arc compared" }

emit ""
emit "Port arcs at $corner_tag in ps (worst port of each group; output arcs at the SDC's load)"
emit [format "%-10s %-7s %5s %9s %9s %9s  %-22s %9s %9s" group arc ports model flat diff "largest diff at" derated "flat min"]
foreach key [lsort [dict keys $rows]] {
  set row [dict get $rows $key]
  lassign $key prefix way kind
  emit [format "%-10s %-7s %5d %9.1f %9.1f %9.2f  %-22s %9.1f %9s" "$prefix $way" $kind [dict get $row ports] \
    [dict get $row model] [dict get $row flat] [dict get $row difference] [dict get $row port] [dict get $row derated] \
    [expr {[dict exists $row early] ? [format %.1f [dict get $row early]] : "-"}]]
}
emit ""
emit "Largest differences, model less flat:"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap item $differences {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 4] {
  lassign $entry size difference name kind
  emit [format "  %-24s %-6s %+8.2f ps" $name $kind $difference]
}

# Clock ports and resets are listed, not compared
foreach name {clk aclk} {
  if {![dict exists $arcs $name]} continue
  foreach arc [dict get $arcs $name] {
    lassign $arc type related index values
    emit [format "clock %s: model %s %.1f ps" $name $type [lindex $values 0]]
  }
}
foreach name [lsort [dict keys $net_pins]] {
  if {![string match rst_* $name]} continue
  set recovery [expr {[dict exists $model $name setup] ? [format "%.1f ps" [dict get $model $name setup]] : "none"}]
  emit "reset $name: bounded by set_max_delay in the SDC, recovery arc in the model $recovery, not compared"
}
emit "compared: $compared port arcs"
finish
