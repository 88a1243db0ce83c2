# Every DFFHQN becomes the SDFH of the same size and flavour. The stock
# scan_replace crashes on this platform, so the swap is done on the database:
# the flop is rebuilt under its own name with SE on scan_en and SI left open
# until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend kept "[$inst getName] $master_name" }
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] sequential cells kept"
foreach line $kept { puts "  kept $line" }
