source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# STATE OF THE DESIGN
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

# RESERVED TRACKS
# The reserved M6 and M7 tracks are obstructions in the database from the grid on, and the repair's routing keeps off
# them only while they are there.
foreach layer_name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set expected [expr {([llength $tracks] + $::env(RESERVED_EVERY) - 1) / $::env(RESERVED_EVERY)}]
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
      incr found
    }
  }
  if {$found != $expected} {
    error "$layer_name has $found obstructions for $expected reserved tracks"
  }
}

# TIMING BEFORE
read_spef [file rootname $::env(STAGE_INPUT)].spef
report_stage_timing eco_before
set slacks_before [corner_slacks]
set masters_before [cell_masters $block]
set wiring_before [net_wiring $block]

# REPAIR AND INCREMENTAL ROUTE
# Setup, hold and limits are repaired on extracted wires in rounds. Each round legalizes its cells with the padding
# set, routes only the nets it changed around the wires in place, extracts again and is taken back if it loses.
apply_padding
repair_after_route $::env(RC_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
finish_routing
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]
puts "antenna violations: $antennas"
set masters_after [cell_masters $block]
set wiring_after [net_wiring $block]

# FILLERS
# Every gap in every row is filled with plain fillers, which carry only the rails; the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fillers
  }
}

# OUTPUTS
# The database and the DEF are written ahead of the last extraction, which drops the router's patches. The repair
# above routes again and cleans up after its own extractions.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing final
set slacks_after [corner_slacks]
report_clock_skew > $::env(REPORTS)/final_clock.txt
report_clock_skew -hold >> $::env(REPORTS)/final_clock.txt
report_clock_latency >> $::env(REPORTS)/final_clock.txt
# The scan enable's nets are constant in both modes, but sign-off holds them to their limits too.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_net_layers $::env(REPORTS)/final_net_layers.txt

# CHANGES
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

set out [open $::env(REPORTS)/eco_changes.txt w]
count_lines $out "cells added" $added
count_lines $out "cells resized" $resized
count_lines $out "cells removed" $removed
puts $out [format "%-34s %d" "nets rerouted" $rerouted]
puts $out [format "  %-52s %d" "new nets" $new_nets]
puts $out [format "  %-52s %d" "nets routed before" [expr {$rerouted - $new_nets}]]
puts $out [format "%-34s %d" "nets no longer wired" $unwired]
puts $out [format "%-34s %s" "router markers, wiring faults" "0, 0 (the stage stops on any)"]
puts $out [format "%-34s %d" "antenna violations" $antennas]
puts $out [format "%-34s %d" "fillers placed" $fillers]
puts $out ""
puts $out [format "%-8s %-8s %10s %10s" corner check before_ps after_ps]
foreach corner {ss ff} {
  foreach check {setup hold} {
    puts $out [format "%-8s %-8s %10.1f %10.1f" $corner $check \
      [dict get $slacks_before $corner $check] [dict get $slacks_after $corner $check]]
  }
}
close $out

# DROP
source $::env(FLOW_DIR)/ir.tcl
