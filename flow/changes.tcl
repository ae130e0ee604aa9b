proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A net's wiring is compared by its whole encoding, every opcode and value.
proc net_wiring {block} {
  set wiring [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set wiring [$net getName] $data
  }
  return $wiring
}

proc corner_slacks {} {
  set slacks [dict create]
  foreach corner {ss ff} {
    dict set slacks $corner setup [worst_slack -max -corner $corner]
    dict set slacks $corner hold [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc count_lines {out title counts} {
  set total 0
  dict for {key count} $counts {
    incr total $count
  }
  puts $out [format "%-34s %d" $title $total]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $out [format "  %-52s %d" $key $count]
  }
}

# CHANGE REPORT
# Cells by master, nets whose wiring changed, and the worst slack at each corner before and after.
proc write_changes {file masters_before masters_after wiring_before wiring_after slacks_before slacks_after notes} {
  set added [dict create]
  set removed [dict create]
  set resized [dict create]
  dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
      dict incr added $master
    } elseif {[dict get $masters_before $name] ne $master} {
      dict incr resized "[dict get $masters_before $name] to $master"
    }
  }
  dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
      dict incr removed $master
    }
  }
  set rerouted 0
  set new_nets 0
  dict for {name data} $wiring_after {
    if {![dict exists $wiring_before $name]} {
      incr rerouted
      incr new_nets
    } elseif {[dict get $wiring_before $name] ne $data} {
      incr rerouted
    }
  }
  set unwired 0
  dict for {name data} $wiring_before {
    if {![dict exists $wiring_after $name]} {
      incr unwired
    }
  }

  set out [open $file w]
  count_lines $out "cells added" $added
  count_lines $out "cells resized" $resized
  count_lines $out "cells removed" $removed
  puts $out [format "%-34s %d" "nets rerouted" $rerouted]
  puts $out [format "  %-52s %d" "new nets" $new_nets]
  puts $out [format "  %-52s %d" "nets routed before" [expr {$rerouted - $new_nets}]]
  puts $out [format "%-34s %d" "nets no longer wired" $unwired]
  foreach {title value} $notes {
    puts $out [format "%-34s %s" $title $value]
  }
  puts $out ""
  puts $out [format "%-8s %-8s %10s %10s" corner check before_ps after_ps]
  foreach corner {ss ff} {
    foreach check {setup hold} {
      puts $out [format "%-8s %-8s %10.1f %10.1f" $corner $check \
        [dict get $slacks_before $corner $check] [dict get $slacks_after $corner $check]]
    }
  }
  close $out
}
