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

# Signal nets with an M2 or M3 wire, or a via with M2 or M3 metal, inside the
# keep-out strip (from the notch's west edge 0.3 um west, and a wire's half
# width more). On a database routed before the keep-out these must lose
# their wires before a detailed route that keeps the others: laid over kept
# wires, the blockage gave 40 shorts in a reroute of R29's database (R30).
# On R29's final DEF 37 nets had such wires (desc_data ports and their
# buffers' nets).
proc notch_strip_nets {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch ""
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} continue
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      if {$notch eq "" || [$box xMin] > [$notch xMin]} { set notch $box }
    }
  }
  if {$notch eq ""} { error "notch_strip_nets: no M2 obstruction at the die's north-east corner" }
  set x1 [$notch xMin]
  set x0 [expr {$x1 - 300 - 20}]
  set y0 [$notch yMin]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set prev ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set prev ""
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$prev ne "" && $layer in {M2 M3}} {
          lassign $prev ax ay
          lassign $point bx by
          if {max($ax, $bx) >= $x0 && min($ax, $bx) <= $x1 && max($ay, $by) >= $y0} { set hit 1 }
        } elseif {$layer in {M2 M3}} {
          lassign $point bx by
          if {$bx >= $x0 && $bx <= $x1 && $by >= $y0} { set hit 1 }
        }
        set prev $point
        continue
      }
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
        if {$prev ne "" && $layer in {M2 M3 M4}} {
          lassign $prev bx by
          if {$bx >= $x0 && $bx <= $x1 && $by >= $y0} { set hit 1 }
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
