# M2 AND M3 KEEP-OUT ALONG THE NOTCH'S WEST EDGE
# Sourced by the routing stage and the repair stage before detailed routing.
# The die is an L: the notch (x from 96.66 um, y from 193.32 um) carries the
# tool's obstructions on every layer, and no row reaches within 0.54 um of
# it. Both whole-block routes of the repair stage (R26, R27) ended on one M2
# spacing violation between desc_data[243] and that obstruction, 13 nm from
# its west edge near y 198 um, after 64 passes. An M2 blockage 0.3 um wide
# along the west edge kept the router's M2 off the edge (R28, R29), and the
# routes then ended an M4 line 43 nm from the edge beside desc_data[241]'s
# pin instead, coming up on M3 inside the strip. The blockage covers M3 as
# well, so that the pins there, on M4, take their wires on M4 from the west.

proc notch_keepout {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  # The notch: the M2 obstruction that reaches the die's north-east corner
  set notch ""
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} continue
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
  }
  if {$notch eq ""} { error "notch_keepout: no M2 obstruction at the die's north-east corner" }
  set x1 [$notch xMin]
  set y0 [$notch yMin]
  set added 0
  foreach name {M2 M3} {
    set layer [$tech findLayer $name]
    set found 0
    foreach obs [$block getObstructions] {
      set box [$obs getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMax] == $x1 && [$box xMin] == $x1 - 300} { set found 1 }
    }
    if {$found} continue
    odb::dbObstruction_create $block $layer [expr {$x1 - 300}] $y0 $x1 [$die yMax]
    incr added
  }
  return $added
}
