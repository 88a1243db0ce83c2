source [file dirname [info script]]/settings.tcl
set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build_dir/$stage.boxes w]

# OUTLINE
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# INSTANCES
# Each placed instance goes out with its unit, the first level of its name.
# Cells that synthesis renamed without a unit prefix count as top.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match "*FILLER*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni {u_policy u_sa u_banks u_reorder u_outer u_csr}} {
    set unit top
  }
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "dbu $dbu"
