# Pins go in the order of the pin list, each group spread over its stretch of the edge, on a track of its layer and
# never on a reserved one. A stretch of the south or north edge counts along the core's width, and one of the west
# edge along the rows below the macro strip.
proc free_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set every 1
  if {$layer_name in $::env(RESERVED_LAYERS)} {
    set every $::env(RESERVED_EVERY)
  }
  set best ""
  set index 0
  foreach track $tracks {
    if {$every == 1 || $index % $every != 0} {
      if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
        set best $track
      }
    }
    incr index
  }
  return $best
}

set die [$block getDieArea]
set table [open $::env(PIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] port edge layer fraction
  switch $edge {
    south - north {
      set x [free_track $layer [expr {round(($core_lx + $fraction * $core_width) * $dbu)}]]
      set y [expr {$edge eq "south" ? 0 : [$die yMax] / double($dbu)}]
      place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] $y] -force_to_die_boundary
    }
    west {
      set y [free_track $layer [expr {round(($core_ly + $fraction * ($strip_bottom - $core_ly)) * $dbu)}]]
      place_pin -pin_name $port -layer $layer -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
    }
    default {
      error "port $port is on the $edge edge, which the pin list has no rule for"
    }
  }
}
close $table
