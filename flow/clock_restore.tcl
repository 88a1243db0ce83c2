# PORT-REGISTER VT SWAPS
# Sourced by the repair stage (cr_port_swap); needs flow/clock_edit.tcl's
# procedures. The clock branches of late port registers are sped up by
# swapping their buffers and clock gates from LVT to the SLVT cell of the
# same size: the swap keeps the cell's outline and pins, so placement and
# wires stay as they are.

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
