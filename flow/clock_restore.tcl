# CLOCK CONNECTIONS OF THE ROUTING STAGE, AND PORT-REGISTER VT SWAPS
# Sourced by the routing stage (cr_write_map) and by the repair stage's last
# round (cr_restore, cr_port_swap); needs flow/clock_edit.tcl's procedures.
#
# The clock edits of the repair stage's first two rounds added buffers and
# moved registers without an estimate of the new wires, and made the port
# registers' spread worse in both (R25 44.2 ps from the mean at SS before the
# rounds, R26 87.6 ps, R27 105.4 ps). The last round puts every register
# clock pin back on the net that drove it in the routing stage, where that
# driver still exists, and then speeds up the clock branches of late port
# registers by swapping their buffers and clock gates from LVT to the SLVT
# cell of the same size: the swap keeps the cell's outline and pins, so
# placement and wires stay as they are.

# One line per register clock pin: pin, net, driving instance and master
proc cr_write_map {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [ce_net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    puts $out "[get_full_name $pin] [[$iterm getNet] getName] [$driver getName] [[$driver getMaster] getName]"
  }
  close $out
}

# Puts each register clock pin back on its routing-stage driver's output.
# Returns {restored missing}: pins moved back, and pins whose routing-stage
# driver no longer exists (left where they are).
proc cr_restore {file} {
  set block [ord::get_db_block]
  set map {}
  set handle [open $file]
  # Names hold backslashes (escaped brackets), so lines are split, not read
  # as lists
  foreach line [split [read $handle] \n] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] < 3} continue
    dict set map [lindex $fields 0] [lindex $fields 2]
  }
  close $handle
  if {![dict size $map]} { error "clock map $file is empty" }
  set restored 0
  set missing 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $map $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [ce_net_driver [$iterm getNet]]
    set want [dict get $map $name]
    if {$driver ne "" && [$driver getName] eq $want} continue
    set ref [$block findInst $want]
    if {$ref eq "NULL"} { incr missing; continue }
    set target ""
    foreach out [$ref getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set target [$out getNet] }
    }
    if {$target eq ""} { incr missing; continue }
    $iterm disconnect
    $iterm connect $target
    incr restored
  }
  return [list $restored $missing]
}

# The SLVT twin of an LVT buffer or clock gate, or ""
proc cr_fast_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|ICG)\w*_ASAP7_75t)_L$} $master -> base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_SL]
  expr {$twin eq "NULL" ? "" : $twin}
}

# The input pin of a clock buffer or gate
proc cr_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# Register clock pins below a clock buffer or gate (through buffers and gates)
proc cr_sinks {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[ce_is_buffer $load] || ([ce_is_gate $load] && [[$iterm getMTerm] getName] eq "CLK")} {
          lappend todo $load
        } else {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# Offsets from the mean register arrival of clk, in ps, at each loaded
# corner: {iterm {corner ps ...} ...}
proc cr_offsets {iterms} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} continue
    set row {}
    dict for {corner time} [dict get $times clk] {
      dict set row $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set offsets $iterm $row
  }
  return $offsets
}

# Worst offset over corners, signed by side: {early late}
proc cr_extremes {row} {
  set values [dict values $row]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Swaps to SLVT the clock buffers and gates above late port registers, the
# nearest level first, in rounds. A cell is swapped only where every port
# register below it stays at least guard ps inside the window on the early
# side after an assumed gain of gain ps. Returns the swapped instances' names.
proc cr_port_swap {iterms window guard gain rounds} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set offsets [cr_offsets $iterms]
    set late {}
    dict for {iterm row} $offsets {
      lassign [cr_extremes $row] early worst
      if {$worst > $window} { lappend late $iterm }
    }
    if {![llength $late]} break
    # For each late register, the lowest cell above it that is still LVT
    set picks {}
    foreach iterm $late {
      set net [$iterm getNet]
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [ce_net_driver $net]
        if {$driver eq "" || !([ce_is_buffer $driver] || [ce_is_gate $driver])} break
        if {[cr_fast_twin $driver] ne ""} { dict set picks [$driver getName] $driver; break }
        set input [cr_clock_input $driver]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
      }
    }
    set count 0
    dict for {name inst} $picks {
      set ok 1
      foreach sink [cr_sinks $inst] {
        if {![dict exists $offsets $sink]} continue
        lassign [cr_extremes [dict get $offsets $sink]] early worst
        if {$early - $gain < -$window + $guard} { set ok 0; break }
      }
      if {!$ok} continue
      $inst swapMaster [cr_fast_twin $inst]
      lappend swapped $name
      incr count
    }
    if {!$count} break
  }
  return $swapped
}
