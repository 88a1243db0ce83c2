# PORT AND CROSSING SLACK REPORT
# The worst setup and hold slack of each port group and of the paths
# between the two clock domains at one corner, on the final database
# with one sign-off SPEF. One corner is loaded per session, as sign-off
# does. The figures go into the integration notes' port and clock tables.
#
#   PORT_CORNER=slow|fast  the corner
#   PORT_DB                database (default build/ipse/6_final.odb)
#   PORT_SPEF              the sign-off SPEF of that corner
#   PORT_SDC               constraints (default constraints/func.sdc)
#   PORT_REPORT            report file
#
# The report fails, with no report written, when an input is missing, when
# a group names no port, when a driver with a load has no parasitics, when
# a line of the annotation report is not understood, or when a group has no
# timed path.

if {![info exists ::env(PORT_CORNER)] || $::env(PORT_CORNER) ni {slow fast}} {
  error "port_report: PORT_CORNER must be slow or fast"
}
set corner $::env(PORT_CORNER)
set corners [list $corner]
source [file normalize [file dirname [info script]]/../flow]/load.tcl
set_thread_count 4

set database [expr {[info exists ::env(PORT_DB)] ? $::env(PORT_DB) : "$build_dir/6_final.odb"}]
set sdc_file [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : "$root/constraints/func.sdc"}]
set report_file [expr {[info exists ::env(PORT_REPORT)] ? $::env(PORT_REPORT) : "$report_dir/port_report_$corner.rpt"}]
if {![info exists ::env(PORT_SPEF)]} { error "port_report: PORT_SPEF is not set" }
set spef_file $::env(PORT_SPEF)
file delete $report_file
foreach input [list $database $sdc_file $spef_file] {
  if {![file readable $input]} { error "port_report: cannot read $input" }
}

read_db $database
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# Every driver with a load must carry the SPEF's parasitics. Drivers with no
# load (unread inputs, unused macro outputs, the tree's load cells) have no
# wire and are listed unannotated by OpenSTA; they are counted apart.
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
set unloaded 0
set counted 0
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} { set net [$bterm getNet] }
    }
    if {$net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 0} { lappend bare $name } else { incr unloaded }
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set counted $count
  } elseif {![regexp {^(Found \d+ partially unannotated drivers\.)?$} $line]} {
    error "port_report: unparsed annotation report line '$line'"
  }
}
if {$counted != [llength $bare] + $unloaded} {
  error "port_report: the annotation report counts $counted unannotated drivers and lists [expr {[llength $bare] + $unloaded}]"
}
if {[llength $bare]} {
  error "port_report: [llength $bare] drivers with loads have no parasitics in $spef_file: [join [lrange $bare 0 9] {, }]"
}

# GROUPS: name, direction, port pattern
set groups {
  {rx_* in}      in  {rx_valid rx_data[*] rx_meta[*]}
  {rx_ready}     out {rx_ready}
  {desc_* out}   out {desc_valid desc_data[*]}
  {desc_ready}   in  {desc_ready}
  {cpl_* in}     in  {cpl_valid cpl_data[*]}
  {cpl_ready}    out {cpl_ready}
  {fwd_* out}    out {fwd_valid fwd_data[*] fwd_meta[*]}
  {fwd_ready}    in  {fwd_ready}
  {axi_* in}     in  {axi_*}
  {axi_* out}    out {axi_*}
  {scan_in}      in  {scan_in[*]}
  {scan_out}     out {scan_out[*]}
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

proc describe {end} {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$end pin]]
  return "$start to $finish"
}

set lines {}
lappend lines "Port and crossing slack at $corner: setup (max delays) and hold (min delays), in ps"
lappend lines "Database $database, parasitics $spef_file, constraints $sdc_file."
lappend lines "Every driver with a load has parasitics; $unloaded drivers without a load have none."
lappend lines ""
lappend lines [format "%-14s %5s %9s %9s  %s" group ports setup hold "worst setup path"]
foreach {name direction pattern} $groups {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq [expr {$direction eq "in" ? "input" : "output"}]} { lappend ports $port }
  }
  if {![llength $ports]} { error "port_report: group $name names no port" }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set end [worst_path $side $ports -path_delay $delay]
    if {$end eq ""} { error "port_report: group $name has no timed path ($delay delays)" }
    lappend slacks [expr {[$end slack] * 1e12}]
    if {$delay eq "max"} { set setup_path [describe $end] }
  }
  lappend lines [format "%-14s %5d %9.1f %9.1f  %s" $name [llength $ports] {*}$slacks $setup_path]
}

lappend lines ""
lappend lines "Crossings between the domains, register to register (ports aside)"
lappend lines [format "%-20s %9s %9s  %s" direction setup hold "worst setup path / worst hold path"]
foreach {from to} {axi_clk clk clk axi_clk} {
  set slacks {}
  set paths {}
  foreach delay {max min} {
    set end [worst_path -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay]
    if {$end eq ""} { error "port_report: no timed path from $from to $to ($delay delays)" }
    lappend slacks [expr {[$end slack] * 1e12}]
    lappend paths [describe $end]
  }
  lappend lines [format "%-20s %9.1f %9.1f  %s" "$from to $to" {*}$slacks [join $paths " / "]]
}

set text [join $lines \n]
puts $text
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out $text
close $out
