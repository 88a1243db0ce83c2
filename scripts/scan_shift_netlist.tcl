source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 4

set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/6_final.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set work $::env(SCAN_WORK)
foreach input [list $database $chain_file] {
  if {![file readable $input]} { error "scan shift: cannot read $input" }
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "scan shift: $database holds no block" }

# CHAIN DESCRIPTION
set chains [dict create]
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain scan_in scan_out flops latches]} {
    if {[dict exists $chains $chain]} { error "scan shift: chain $chain is described twice" }
    dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out flops $flops latches $latches members {}]
    continue
  }
  if {[regexp {^\s+(\S+) (\S+) (clk|aclk)$} $line -> name master domain] && [info exists chain]} {
    dict with chains $chain { lappend members [list $name $master $domain] }
    continue
  }
  error "scan shift: $chain_file line $line_number is not understood: $line"
}
close $channel

set expected [lsort -integer [dict keys $chains]]
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend wanted $chain }
if {$expected ne $wanted} { error "scan shift: chains [join $expected ,] described, 0 to [expr {$scan_chains - 1}] wanted" }

# Source of a net, through buffers and inverters, as {kind object pin inversions}
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none "" "" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] "" $inversions] }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers on [$net getName]" "" $inversions] }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list inst [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
  }
  return [list none "buffer path too deep" "" $inversions]
}

# Clock port behind a clock pin, through the tree and its clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# LINKS
# Each stage's scan input must come from the stage before it, through
# buffers only, and the port from the last stage.
set faults {}
set seen [dict create]
set resized 0
dict for {chain entry} $chains {
  dict with entry {}
  if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain: runs from $scan_in to $scan_out"
  }
  set flop_count 0
  set latch_count 0
  set previous [list port $scan_in QN]
  set previous_domain ""
  foreach member $members {
    lassign $member name master domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $chain: $name is not in the database"
      set previous [list none $name ""]
      continue
    }
    if {[dict exists $seen $name]} { lappend faults "chain $chain: $name is also in chain [dict get $seen $name]" }
    dict set seen $name $chain
    set actual [[$inst getMaster] getName]
    regexp {^([A-Z]+)} $master -> described_family
    regexp {^([A-Z]+)} $actual -> actual_family
    if {$described_family ne $actual_family} {
      lappend faults "chain $chain: $name is $actual, described as $master"
      set previous [list none $name ""]
      continue
    }
    if {$actual ne $master} { incr resized }

    if {$actual_family eq "SDFH"} {
      incr flop_count
      set input SI
      set output QN
      set clock_domain [clock_port [$inst findITerm CLK]]
      if {$clock_domain ne $domain} { lappend faults "chain $chain: $name is clocked from '$clock_domain', described as $domain" }
      if {$previous_domain ne "" && $clock_domain ne $previous_domain && [lindex $previous 0] ne "latch"} {
        lappend faults "chain $chain: $name changes domain from $previous_domain without a lockup latch"
      }
      set previous_domain $clock_domain
    } elseif {$actual_family eq "DLL"} {
      incr latch_count
      set input D
      set output Q
      set launch_domain [clock_port [$inst findITerm CLK]]
      if {$launch_domain ne $previous_domain} { lappend faults "chain $chain: lockup latch $name is clocked from '$launch_domain', not the launching $previous_domain" }
    } else {
      lappend faults "chain $chain: $name is a $actual, neither a scan flop nor a lockup latch"
      set previous [list none $name ""]
      continue
    }

    lassign [net_source [[$inst findITerm $input] getNet]] kind object pin inversions
    lassign $previous previous_kind previous_object previous_pin
    if {$previous_kind eq "port" && !($kind eq "port" && $object eq $previous_object)} {
      lappend faults "chain $chain: $name $input comes from $kind $object $pin, not $previous_object"
    } elseif {$previous_kind in {inst latch} && !($kind eq "inst" && $object eq $previous_object && $pin eq $previous_pin)} {
      lappend faults "chain $chain: $name $input comes from $kind $object $pin, not $previous_object $previous_pin"
    }
    if {$inversions % 2} { lappend faults "chain $chain: $inversions inverters in front of $name $input" }
    set previous [list [expr {$actual_family eq "DLL" ? "latch" : "inst"}] $name $output]
  }

  set port [$block findBTerm $scan_out]
  if {$port eq "NULL"} {
    lappend faults "chain $chain: no port $scan_out"
  } else {
    lassign [net_source [$port getNet]] kind object pin inversions
    lassign $previous previous_kind previous_object previous_pin
    if {!($kind eq "inst" && $object eq $previous_object && $pin eq $previous_pin)} {
      lappend faults "chain $chain: $scan_out comes from $kind $object $pin, not $previous_object $previous_pin"
    }
    if {$inversions % 2} { lappend faults "chain $chain: $inversions inverters in front of $scan_out" }
  }
  if {$flop_count != $flops || $latch_count != $latches} {
    lappend faults "chain $chain: $flop_count flops and $latch_count latches listed, header says $flops and $latches"
  }
}

# COVERAGE
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    if {$unchained < 10} { lappend faults "scan flop [$inst getName] is in no chain" }
    incr unchained
  }
}
if {$unchained > 10} { lappend faults "... [expr {$unchained - 10}] more scan flops in no chain" }
puts "scan shift: [dict size $chains] chains, [dict size $seen] stages traced link by link, $resized resized since stitching"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
  error "scan shift: [llength $faults] faults between $chain_file and $database"
}

# NETLIST AND MODELS
# Physical-only cells have no Liberty function and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/ipse.v

set flavours {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour] && $flavour ni $flavours} { lappend flavours $flavour }
  if {$master ni $masters} { lappend masters $master }
}
set channel [open $work/liberty.txt w]
foreach lib [corner_libs typical $flavours] {
  if {[file rootname [file tail $lib]] ni $macro_masters} { puts $channel $lib }
}
close $channel
set channel [open $work/masters.txt w]
puts $channel [join [lsort $masters] \n]
close $channel
set channel [open $work/chains.txt w]
dict for {chain entry} $chains { puts $channel "$chain [dict get $entry flops] [dict get $entry latches]" }
close $channel
