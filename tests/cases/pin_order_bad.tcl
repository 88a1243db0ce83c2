source flow/settings.tcl
set work [file normalize [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]/pin_order_bad]
set source_db [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$build_dir/6_final.odb"}]
file mkdir $work
file delete $work/pin_order.rst

proc shape_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc put_pin {bterm shape} {
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  lassign $shape layer x0 y0 x1 y1
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

read_db $source_db
set block [ord::get_db_block]

# FAULTS
# desc_data[10] and desc_data[11] trade places, cpl_data[5] loses its pin,
# fwd_valid's pin is unplaced, a new port spare_out belongs to no interface
# and the M3 half of the notch keep-out is gone.
set ten [$block findBTerm {desc_data[10]}]
set eleven [$block findBTerm {desc_data[11]}]
set shape [shape_of $ten]
put_pin $ten [shape_of $eleven]
put_pin $eleven $shape

foreach pin [[$block findBTerm {cpl_data[5]}] getBPins] { odb::dbBPin_destroy $pin }

foreach pin [[$block findBTerm fwd_valid] getBPins] { $pin setPlacementStatus NONE }

set spare [odb::dbBTerm_create [odb::dbNet_create $block spare_out] spare_out]
$spare setIoType OUTPUT
put_pin $spare [list [[$block getTech] findLayer M5] 150000 0 150024 240]

foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[[$box getTechLayer] getName] eq "M3" && [$box getDX] == 300} { odb::dbObstruction_destroy $obs }
}
write_db $work/bad.odb

# CHECK
set code [catch {exec env PIN_DB=$work/bad.odb PIN_DOC=$work/pin_order.rst \
  openroad -no_splash -exit scripts/pin_order.tcl 2>@1} output options]
puts $output
if {!$code || [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} { error "pin_order passed a database with known faults" }
foreach expected {
  "bits of desc_data are not in monotonic order"
  "cpl_data\[5\] has no pin shape"
  "fwd_valid is not placed"
  "spare_out is in no interface"
  "no M3 keep-out"
} {
  if {[string first $expected $output] < 0} { error "pin_order did not report '$expected'" }
}
if {[file exists $work/pin_order.rst]} { error "pin_order wrote a document from a faulty database" }
file delete $work/bad.odb
puts "pin_order rejected the faulty database as expected"
