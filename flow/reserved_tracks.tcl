# One track in four on M6 and M7 stays free across the block for the chip's own routing. Each reserved track is an
# obstruction of wire width, which every net keeps off, supplies included.
set die [$block getDieArea]
set reserved {}
foreach layer_name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  for {set index 0} {$index < [llength $tracks]} {incr index $::env(RESERVED_EVERY)} {
    dict lappend reserved $layer_name [lindex $tracks $index]
  }
}

# A shape keeps from a wire of minimum width on a reserved track the technology LEF's spacing for the pair, which
# grows with the shape's width (72 nm on M6 and M7 beside a shape over 32 nm wide).
proc track_spacing {layer width run} {
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing [expr {max($width, [$layer getWidth])}] $run]
  }
  return [$layer getSpacing]
}

proc near_reserved {reserved layer_name x0 y0 x1 y1} {
  if {![dict exists $reserved $layer_name]} {
    return 0
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
  set need [track_spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]]
  foreach track [dict get $reserved $layer_name] {
    if {$track + $half + $need > $low && $track - $half - $need < $high} {
      return 1
    }
  }
  return 0
}

# STACKS BESIDE RESERVED TRACKS
# Where a strap is cut short at the macro strip, pdngen may land a stack on a reserved track or beside one. Such a
# stack goes whole, every via that holds its centre, and the stacks beside it carry the current.
set removed 0
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach part [$box getViaBoxes] {
        if {[near_reserved $reserved [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]} {
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          break
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set layers [lmap part [$box getViaBoxes] { [$part getTechLayer] getName }]
      if {"V5" ni $layers && "V6" ni $layers && "V7" ni $layers} continue
      foreach centre $centres {
        lassign $centre x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "removed $removed supply vias on or beside reserved tracks"

# OBSTRUCTIONS
dict for {layer_name tracks} $reserved {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  foreach track $tracks {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
    }
  }
  puts "reserved [llength $tracks] tracks on $layer_name"
}

# CHECK
# No supply shape or pin may be left on a reserved track or within spacing of one.
set touching 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        if {[near_reserved $reserved [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]} {
          incr touching
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[near_reserved $reserved [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr touching
      }
    }
  }
}
if {$touching} {
  error "$touching supply or pin shapes lie on or beside reserved tracks"
}
