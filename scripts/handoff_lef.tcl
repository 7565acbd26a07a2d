read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set output $::env(HANDOFF_LEF)

proc microns { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# NOTCH
# The floorplan draws the notch as the one placement blockage that reaches the
# die's north-east corner and no other edge.
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
       && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] } {
    lappend notches $box
  }
}
if { [llength $notches] != 1 } {
  error "handoff_lef: [llength $notches] placement blockages reach the north-east corner, expected the notch alone"
}
set notch [lindex $notches 0]
set notch_x [expr { [$notch xMin] - [$die xMin] }]
set notch_y [expr { [$notch yMin] - [$die yMin] }]
set width [$die dx]
set height [$die dy]
puts "handoff: notch from ([microns $notch_x], [microns $notch_y]) to the north-east corner"

# PINS CLEAR OF THE NOTCH
# A pin or supply shape in the notch would lie under the neighbour, so the
# outline would be wrong.
proc overlaps_notch { box } {
  global notch
  return [expr { [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin] }]
}
set intruders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [overlaps_notch $box] } {
        lappend intruders [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [overlaps_notch $wire] } {
        lappend intruders [$net getName]
      }
    }
  }
}
if { [llength $intruders] } {
  error "handoff_lef: [llength $intruders] pin and supply shapes inside the notch, of [lrange [lsort -unique $intruders] 0 4]"
}

# ABSTRACT
# Every layer the block uses is obstructed over the bounding box of its shapes,
# as in the slice abstract.
set abstract [file join $::env(HANDOFF_WORK) [file tail $output].abstract]
write_abstract_lef -bloat_occupied_layers $abstract

# L-SHAPED OUTLINE
# SIZE stays the bounding rectangle. The OVERLAP polygon is the rectangle less
# the notch, and every obstruction is cut back to it, so that the neighbour can
# be placed and routed in the notch.
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu { value } {
  global dbu_per_micron
  return [expr { round($value * $dbu_per_micron) }]
}

set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set overlap "    LAYER OVERLAP ;\n      POLYGON [join [lmap value $outline { microns $value }]] ;"

set source [open $abstract r]
set lines [split [read $source] "\n"]
close $source

set section ""
set cut 0
set kept {}
foreach line $lines {
  if { [regexp {^  OBS\s*$} $line] } {
    set section obs
    lappend kept $line $overlap
    continue
  } elseif { [regexp {^  END} $line] } {
    set section ""
  }
  if { $section != "obs" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x_low y_low x_high y_high] } {
    lappend kept $line
    continue
  }
  lassign [lmap value [list $x_low $y_low $x_high $y_high] { to_dbu $value }] x_low y_low x_high y_high
  if { $x_high <= $notch_x || $y_high <= $notch_y } {
    lappend kept $line
    continue
  }
  # West of the notch, then south of it.
  incr cut
  foreach piece [list \
                   [list $x_low $y_low [expr { min($x_high, $notch_x) }] $y_high] \
                   [list [expr { max($x_low, $notch_x) }] $y_low $x_high [expr { min($y_high, $notch_y) }]]] {
    lassign $piece piece_x_low piece_y_low piece_x_high piece_y_high
    if { $piece_x_high > $piece_x_low && $piece_y_high > $piece_y_low } {
      lappend kept "${indent}RECT  [join [lmap value $piece { microns $value }]] ;"
    }
  }
}

if { [lsearch -exact $kept $overlap] < 0 } {
  error "handoff_lef: $abstract has no OBS section"
}

set target [open $output w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "handoff: $output: SIZE [microns $width] BY [microns $height], OVERLAP [join [lmap value $outline { microns $value }]], $cut obstructions cut back to the outline"
