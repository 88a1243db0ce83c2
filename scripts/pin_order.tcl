set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
source $flow/checks.tcl
source $flow/keepout.tcl
set database [file normalize [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$build_dir/6_final.odb"}]]
set document [expr {[info exists ::env(PIN_DOC)] ? $::env(PIN_DOC) : "$root/doc/pin_order.rst"}]
set run [expr {[info exists ::env(PIN_RUN)] ? $::env(PIN_RUN) : ""}]

# INTERFACES
# Key, title and port patterns, in the order of the document. Supplies are
# taken by signal type.
set interfaces {
  desc {Descriptors} {desc_*}
  cpl {Completions} {cpl_*}
  fwd {Forwarding} {fwd_*}
  rx {Parser} {rx_*}
  axi {AXI4-Lite} {axi_* aclk}
  test {Clocks, resets and scan} {clk rst_* scan_*}
}

# Buses allowed out of monotonic bit order along their face, each with the
# reason that the notes of the document give
set unordered {}

# Bus runs of at least this many bits at one pitch get one row
set min_run 8

# FACES
# Name, corner and direction in which the offset grows
set faces {
  west {{west face} {south-west corner} north}
  south {{south face} {south-west corner} east}
  north {{north face} {north-west corner} east}
  notch_west {{upper arm's east face (the notch's west edge)} {inner corner} north}
  notch_south {{lower arm's north face (the notch's south edge)} {inner corner} east}
  east {{lower arm's east face} {south-east corner} north}
}

proc face_of {box} {
  global width half
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == 0} { return [list west $y] }
  if {[$box yMin] == 0} { return [list south $x] }
  if {[$box yMax] == 2 * $width && [$box xMax] <= $half} { return [list north $x] }
  if {[$box xMax] == $half && [$box yMin] >= $width} { return [list notch_west [expr {$y - $width}]] }
  if {[$box yMax] == $width && [$box xMin] >= $half} { return [list notch_south [expr {$x - $half}]] }
  if {[$box xMax] == $width && [$box yMax] <= $width} { return [list east $y] }
  return {}
}

proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [regsub {0$} $text ""]
}

proc bus_of {name} {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} { return [list $base $index] }
  return [list $name ""]
}

# Consecutive bits of one bus in a list of pins become one range
proc names {pins} {
  set parts {}
  set base ""
  foreach pin $pins {
    lassign [bus_of [dict get $pin name]] next index
    if {$index ne "" && $next eq $base && $last ne "" && abs($index - $last) == 1 && ($step == 0 || $index - $last == $step)} {
      set step [expr {$index - $last}]
      set last $index
      lset parts end [list $base $first $last]
      continue
    }
    set base $next
    set first $index
    set last $index
    set step 0
    lappend parts [list $base $first $last]
  }
  set text {}
  foreach part $parts {
    lassign $part base first last
    if {$first eq ""} {
      lappend text "``$base``"
    } elseif {$first == $last} {
      lappend text "``$base\[$first\]``"
    } else {
      lappend text "``$base\[$first:$last\]``"
    }
  }
  return [join $text ", "]
}

proc gaps {pins} {
  set found {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    dict incr found [expr {[dict get [lindex $pins $i] offset] - [dict get [lindex $pins [expr {$i - 1}]] offset]}]
  }
  return $found
}

proc track_pitch {block layer face} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set across [expr {$face in {west east notch_west} ? "Y" : "X"}]
  return [lindex [$grid getGridPattern$across 0] 2]
}

proc on_track {block layer face centre} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set across [expr {$face in {west east notch_west} ? "Y" : "X"}]
  for {set i 0} {$i < [$grid getNumGridPatterns$across]} {incr i} {
    lassign [$grid getGridPattern$across $i] origin count step
    set track [expr {($centre - $origin) / double($step)}]
    if {$track == round($track) && $track >= 0 && $track < $count} { return 1 }
  }
  return 0
}

# DATABASE
if {![file exists $database]} { error "pin_order: no database $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [l_outline] width half notch

# PORTS
set pins {}
set supplies {}
set off_track {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { check_fail "$name is not placed" }
    foreach box [$bpin getBoxes] { lappend shapes $box }
  }
  if {![llength $shapes]} { check_fail "$name has no pin shape" ; continue }
  if {[$bterm getSigType] in {POWER GROUND}} { dict set supplies $name $shapes ; continue }

  set key ""
  foreach {candidate title patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set key $candidate }
    }
    if {$key ne ""} break
  }
  if {$key eq ""} { check_fail "$name is in no interface" ; continue }
  if {[llength $shapes] > 1} { check_fail "$name has [llength $shapes] pin shapes" ; continue }

  set box [lindex $shapes 0]
  set place [face_of $box]
  if {![llength $place]} { check_fail "$name is on no face of the L" ; continue }
  lassign $place face offset
  set layer [$box getTechLayer]
  set centre [expr {$face in {west east notch_west} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
  if {![on_track $block $layer $face $centre]} { lappend off_track $name }
  lassign [bus_of $name] base index
  dict lappend pins $key [dict create name $name base $base index $index face $face offset $offset \
    layer [$layer getName] size [list [$box getDX] [$box getDY]] track [track_pitch $block $layer $face]]
}
foreach {key title patterns} $interfaces {
  if {![dict exists $pins $key]} { check_fail "interface $title ($patterns) has no port" }
}

# BIT ORDER
# Every bus must run in one direction along each face that it uses
set split {}
set out_of_order {}
foreach key [dict keys $pins] {
  set sorted [lsort -real -index 1 [lmap pin [dict get $pins $key] { list $pin [dict get $pin offset] }]]
  dict set pins $key [lmap item $sorted { lindex $item 0 }]
  set buses {}
  foreach pin [dict get $pins $key] {
    if {[dict get $pin index] eq ""} continue
    dict lappend buses [dict get $pin base] $pin
  }
  dict for {base bits} $buses {
    set on_faces [lsort -unique [lmap pin $bits { dict get $pin face }]]
    if {[llength $on_faces] > 1} { lappend split "$base ([join $on_faces {, }])" }
    foreach face $on_faces {
      set indices {}
      foreach pin $bits {
        if {[dict get $pin face] eq $face} { lappend indices [dict get $pin index] }
      }
      set up [expr {$indices eq [lsort -integer -increasing -unique $indices]}]
      set down [expr {$indices eq [lsort -integer -decreasing -unique $indices]}]
      if {$up || $down} {
        if {[dict exists $unordered $base]} { check_fail "$base is listed as unordered but is in monotonic order" }
        continue
      }
      if {[dict exists $unordered $base]} { lappend out_of_order "$base ([dict get $unordered $base])" ; continue }
      check_fail "bits of $base are not in monotonic order along the [lindex [dict get $faces $face] 0]"
    }
  }
  set previous ""
  foreach pin [dict get $pins $key] {
    if {$previous ne "" && [dict get $pin face] eq [dict get $previous face] && [dict get $pin layer] eq [dict get $previous layer] \
        && [dict get $pin offset] == [dict get $previous offset]} {
      check_fail "[dict get $previous name] and [dict get $pin name] share one position"
    }
    set previous $pin
  }
}

# KEEP-OUT
# The M2 and M3 strip that the routing stage puts along the notch's west edge
set keepout {}
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3}} continue
  if {[$box xMax] == $half && [$box xMin] < $half && [$box yMin] >= $width} {
    dict set keepout $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach layer {M2 M3} {
  if {![dict exists $keepout $layer]} { check_fail "no $layer keep-out along the notch's west edge" }
}

# The strip must hold no M2 or M3 of the block's own, wires or grid
if {[llength [dict keys $keepout]] == 2} {
  foreach net [notch_strip_nets] { check_fail "[$net getName] has M2 or M3 inside the keep-out" }
  lassign [dict get $keepout M2] x0 y0 x1 y1
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {"M2" in $layers || "M3" in $layers} { check_fail "[$net getName] has a grid shape inside the keep-out" ; break }
      }
    }
  }
}

if {[llength $check_failures]} { error "pin_order: [llength $check_failures] check(s) failed on $database" }

# ROWS
# A long run of one bus at one pitch takes one row. The other pins go in rows
# of up to eight on one layer.
proc run_length {pins start} {
  set first [lindex $pins $start]
  if {[dict get $first index] eq ""} { return 1 }
  set length 1
  set step ""
  set pitch ""
  for {set i [expr {$start + 1}]} {$i < [llength $pins]} {incr i} {
    set previous [lindex $pins [expr {$i - 1}]]
    set pin [lindex $pins $i]
    if {[dict get $pin base] ne [dict get $first base] || [dict get $pin layer] ne [dict get $first layer]} break
    if {[dict get $pin face] ne [dict get $first face]} break
    set next_step [expr {[dict get $pin index] - [dict get $previous index]}]
    set next_pitch [expr {[dict get $pin offset] - [dict get $previous offset]}]
    if {abs($next_step) != 1 || ($step ne "" && ($next_step != $step || $next_pitch != $pitch))} break
    set step $next_step
    set pitch $next_pitch
    incr length
  }
  return $length
}

proc rows_of {pins} {
  global min_run
  set rows {}
  set waiting {}
  set i 0
  while {$i < [llength $pins]} {
    set length [run_length $pins $i]
    if {$length >= $min_run} {
      set rows [concat $rows [listed $waiting]]
      set waiting {}
      lappend rows [list run [lrange $pins $i [expr {$i + $length - 1}]]]
      incr i $length
    } else {
      lappend waiting [lindex $pins $i]
      incr i
    }
  }
  return [concat $rows [listed $waiting]]
}

proc listed {pins} {
  set rows {}
  set row {}
  foreach pin $pins {
    if {[llength $row] == 8 || ([llength $row] && [dict get $pin layer] ne [dict get [lindex $row 0] layer])} {
      lappend rows [list list $row]
      set row {}
    }
    lappend row $pin
  }
  if {[llength $row]} { lappend rows [list list $row] }
  return $rows
}

proc gap_text {pins} {
  set text {}
  foreach gap [lsort -real [dict keys [gaps $pins]]] { lappend text [um $gap] }
  return [join $text ", "]
}

proc gap_counts {pins} {
  set text {}
  set found [gaps $pins]
  foreach gap [lsort -real [dict keys $found]] { lappend text "[um $gap] ([dict get $found $gap])" }
  return [join $text ", "]
}

proc layer_counts {pins} {
  set found {}
  foreach pin $pins { dict incr found [dict get $pin layer] }
  set text {}
  foreach layer [lsort [dict keys $found]] { lappend text "$layer ([dict get $found $layer] pins)" }
  return [join $text ", "]
}

proc table {out header rows} {
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [concat [list $header] $rows] {
    set mark "*"
    foreach cell $row {
      puts $out "   $mark - $cell"
      set mark " "
    }
  }
  puts $out ""
}

# DOCUMENT
set text "Generated by ``scripts/pin_order.tcl`` (``make pin-order``) from "
set relative [string range $database [string length $root/] end]
if {[string first $root/ $database] == 0} {
  append text "``$relative``"
} else {
  append text "``[file tail $database]``"
}
if {$run ne ""} { append text " of run $run" }
append text ". Do not edit it by hand."

file mkdir [file dirname $document]
set out [open $document.tmp w]
puts $out "Hadar-IPSE pin order"
puts $out "===================="
puts $out ""
puts $out $text
puts $out ""
puts $out "The ``[$block getName]`` block is an L, a box [um $width] um wide and [um [expr {2 * $width}]] um tall\
without its north-east quarter. The AES-GCM cipher cluster sits in that notch, with the descriptor pins\
on the notch's west edge and the completion pins on its south edge. Each signal port has exactly one pin,\
a rectangle on the block's edge, and we give its position as the offset of the rectangle's centre along\
the face from one of the corners below. Bits are listed in the order in which they follow each other\
along the face, starting at the corner."
puts $out ""
table $out {corner x y} [list \
  [list "south-west corner" 0 0] \
  [list "north-west corner" 0 [um [expr {2 * $width}]]] \
  [list "inner corner (the notch's south-west corner)" [um $half] [um $width]] \
  [list "south-east corner" [um $width] 0]]
set sizes {}
foreach key [dict keys $pins] {
  foreach pin [dict get $pins $key] {
    lassign [dict get $pin size] dx dy
    dict set sizes [list [dict get $pin layer] [um [expr {min($dx, $dy)}]] [um [expr {max($dx, $dy)}]] [um [dict get $pin track]]] 1
  }
}
puts $out "Coordinates and offsets are in um. Each pin is a rectangle that reaches into the block from its face,\
with these sizes on each layer."
puts $out ""
table $out {layer "pin width" "pin depth" "track pitch"} [lsort -index 0 [dict keys $sizes]]
puts $out "The floorplan spreads the pins of an interface evenly over its share of the face and then moves each\
one to the nearest track of its layer, so neighbouring pins are not all the same distance apart. A row that\
gives a range of offsets and one pitch holds a run of bits at exactly that pitch, and the bit k places after\
the first lies at the first offset plus k pitches. Every other row lists the offset of each bit in turn. On\
the west face and the upper arm's east face the pins are on M4, or on M6 where a macro lies against the face."
puts $out ""

proc section {out title underline} {
  puts $out $title
  puts $out [string repeat $underline [string length $title]]
  puts $out ""
}

set summary {}
foreach {key title patterns} $interfaces {
  set all [dict get $pins $key]
  section $out "$title ([join [lmap pattern $patterns { string cat ``$pattern`` }] {, }])" -
  foreach face [lsort -unique [lmap pin $all { dict get $pin face }]] {
    set on_face {}
    foreach pin $all {
      if {[dict get $pin face] eq $face} { lappend on_face $pin }
    }
    lassign [dict get $faces $face] face_name corner direction
    set first [dict get [lindex $on_face 0] offset]
    set last [dict get [lindex $on_face end] offset]
    puts $out "The [llength $on_face] pins are on the $face_name, on [layer_counts $on_face],\
from [um $first] to [um $last] um $direction of the $corner.\
Neighbouring pins are [gap_counts $on_face] um apart."
    puts $out ""
    set rows {}
    foreach row [rows_of $on_face] {
      lassign $row kind group
      set layer [dict get [lindex $group 0] layer]
      if {$kind eq "run"} {
        set first [dict get [lindex $group 0] offset]
        set last [dict get [lindex $group end] offset]
        lappend rows [list [names $group] $layer "[um $first] to [um $last]" [gap_text $group]]
      } else {
        lappend rows [list [names $group] $layer [join [lmap pin $group { um [dict get $pin offset] }]] [gap_text $group]]
      }
    }
    table $out [list bits layer "offsets from the $corner" pitch] $rows
    lappend summary [list $title $face_name [layer_counts $on_face] [names $on_face] [gap_text $on_face]]
  }
}

# SUPPLIES
section $out "Supplies" -
set rows {}
foreach name [lsort [dict keys $supplies]] {
  set straps {}
  foreach box [dict get $supplies $name] {
    set vertical [expr {[$box getDY] > [$box getDX]}]
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set span [expr {$vertical ? "y [um [$box yMin]] to [um [$box yMax]]" : "x [um [$box xMin]] to [um [$box xMax]]"}]
    lappend straps [dict create name $name offset $centre layer [[$box getTechLayer] getName] \
      wide [expr {min([$box getDX], [$box getDY])}] span $span axis [expr {$vertical ? "x" : "y"}]]
  }
  set straps [lmap item [lsort -real -index 1 [lmap strap $straps { list $strap [dict get $strap offset] }]] { lindex $item 0 }]
  set spans {}
  foreach strap $straps { dict incr spans [dict get $strap span] }
  set layers [lsort -unique [lmap strap $straps { dict get $strap layer }]]
  set widths [lsort -unique -real [lmap strap $straps { um [dict get $strap wide] }]]
  set axes [lsort -unique [lmap strap $straps { dict get $strap axis }]]
  lappend rows [list "``$name``" [join $layers ", "] [llength $straps] [join $widths ", "] [gap_text $straps] \
    "[join $axes {, }] [um [dict get [lindex $straps 0] offset]] to [um [dict get [lindex $straps end] offset]]" \
    [join [lmap span [dict keys $spans] { string cat "$span ([dict get $spans $span])" }] ", "]]
}
puts $out "The supply ports are straps of the grid, given by their centres from the south-west corner. The\
parent grid meets them from above."
puts $out ""
table $out {net layer straps width pitch centres extent} $rows

# NEIGHBOURS
section $out "What the neighbours must match" -
puts $out "The cipher cluster, the forwarding pipeline, the parser and the AXI4-Lite master must put their\
ends of these links in the same bit order along the shared edge, at the same offsets and on the same\
layers. The order below starts at the face's corner."
puts $out ""
table $out {interface face layers "order from the corner" "pitch"} $summary

lassign [dict get $keepout M2] x0 y0 x1 y1
set inside 1
foreach pin [dict get $pins desc] {
  if {[dict get $pin face] ne "notch_west" || $half - [lindex [dict get $pin size] 0] < $x0} { set inside 0 }
}
puts $out "The block keeps M2 and M3 out of a strip along the notch's west edge, x [um $x0] to [um $x1] and\
y [um $y0] to [um $y1], which is [um [expr {$x1 - $x0}]] um wide and runs from the inner corner to the north face."
if {[dict get $keepout M3] ne [dict get $keepout M2]} {
  lassign [dict get $keepout M3] x0 y0 x1 y1
  puts $out "On M3 the strip is x [um $x0] to [um $x1] and y [um $y0] to [um $y1]."
}
puts $out "Both whole-block routes of the repair stage (R26, R27) ended on one M2 spacing violation between a\
descriptor wire and the notch's obstruction, 13 nm from the edge. With M2 alone blocked (R28, R29), the\
router put an M4 line 43 nm from the edge instead, reached on M3 inside the strip. With both layers blocked\
the descriptor pins take their wires on their own layer from the west. For the cipher cluster this means:"
puts $out ""
puts $out "- a connection to a descriptor pin must come in on the pin's own layer (M4 or M6), because every\
  such pin lies [expr {$inside ? "inside the strip" : "at the strip"}], where M2 and M3 are blocked;"
puts $out "- the cluster's own M2 and M3 at this edge need only keep the layer spacing to its side of the\
  boundary, since the block has no M2 or M3 shape within [um [expr {$x1 - $x0}]] um of it."
puts $out ""

# NOTES
section $out "Notes" -
set notes {}
if {[llength $off_track]} {
  lappend notes "[llength $off_track] pins are off the routing tracks of their layer: [join [lrange $off_track 0 19] {, }]."
} else {
  lappend notes "Every pin centre lies on a routing track of its layer."
}
if {[llength $split]} {
  lappend notes "These buses are split across faces: [join $split {; }]."
} else {
  lappend notes "No bus is split across faces."
}
if {[llength $out_of_order]} {
  lappend notes "These buses are not in monotonic bit order along their face, and the check is told so: [join $out_of_order {; }]."
} else {
  lappend notes "Every bus is in monotonic bit order along its face."
}
foreach note $notes { puts $out "- $note" }
close $out
file rename -force $document.tmp $document
puts "pin_order: wrote $document from $database"
