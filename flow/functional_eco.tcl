source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/changes.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# START
# The released database is routed, filled and extracted.
read_spef [file rootname $::env(STAGE_INPUT)].spef
report_stage_timing function_eco_before
set slacks_before [corner_slacks]
set masters_before [cell_masters $block]
set wiring_before [net_wiring $block]

set fill_masters $::env(FILL_CELLS)
set start_cells [dict create]
set start_fillers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set place [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$master in $fill_masters} {
    dict set start_fillers [$inst getName] $place
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName] [$iterm isOutputSignal]
    }
  }
  dict set start_cells [$inst getName] [list {*}$place $pins]
}

# NETLIST UPDATE
# The layout tool changes the routed design until every register, macro and port takes the signal of the patched
# netlist, keeping the cells and wires that still serve. New cells start near their pins.
global_route -start_incremental
set changed_nets [take_netlist $::env(ECO_NETLIST)]
puts "nets with other pins: $changed_nets"

# CELLS LEFT IN PLACE
# Gates whose outputs no longer have a load are put back as they were, with their inputs on their nets, so that no
# released cell moves or goes and the released nets keep their loads. Their outputs stay open.
set kept_unloaded 0
dict for {name place} $start_cells {
  if {[$block findInst $name] ne "NULL"} continue
  lassign $place master x y orient status pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach {pin net_name output} $pins {
    set net [$block findNet $net_name]
    if {$output} {
      if {$net ne "NULL" && [$net getFirstDriverTerm] ne "NULL"} continue
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    } elseif {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  incr kept_unloaded
}
puts "released cells kept in place without load: $kept_unloaded"

# NEW CELLS
# Released cells are locked, so legalization moves only the new cells into free sites.
dict for {name place} $start_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
apply_padding
detailed_placement
global_connect
check_placement

# CLOCK LEAVES
# A new flip-flop takes the register leaf nearest to it that hangs on the same clock source, the port or the clock
# gate that the patched netlist gives it. The layout tool may have hung it on any net of that clock, a trunk or an
# SRAM leaf among them, which would skew it by up to 100 ps. A leaf takes at most ECO_LEAF_SINKS new flip-flops, since
# a new cluster on one leaf delays every register on it and slows its edges, and none that clocks a port register:
# four new sinks on such a leaf cost an input 4 ps of hold at FF.
proc clock_source {net} {
  for {set level 0} {$level < 100} {incr level} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return "gate [$inst getName]"
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock net [$net getName] leads to no source"
}

proc is_register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] findMTerm SI] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# A register that takes a port through buffers and inverters, or drives one, has its port budget counted from the
# clock's arrival at its own leaf, which a new sink would delay.
proc port_register {inst} {
  foreach pin {D QN} {
    set nets [list [[$inst findITerm $pin] getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          return 1
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {$cell eq $inst || [llength [$cell getITerms]] > 4} continue
          set master [[$cell getMaster] getName]
          if {![string match BUF* $master] && ![string match INV* $master]} continue
          set other [$cell findITerm [expr {$pin eq "D" ? "A" : "Y"}]]
          if {$iterm ne $other} {
            lappend next [$other getNet]
          }
        }
      }
      set nets $next
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_sources [dict create]
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_sources [$net getName]]} {
    dict set leaf_sources [$net getName] [expr {[is_register_leaf $net] ? [clock_source $net] : ""}]
  }
  if {[port_register $inst]} {
    dict set leaf_sources [$net getName] ""
  }
}
# A leaf is found by its buffer, so a new sink lands near the driver and adds little wire.
set leaves [dict create]
dict for {net_name source} $leaf_sources {
  if {$source eq ""} continue
  set net [$block findNet $net_name]
  dict lappend leaves $source [list {*}[centre [[$net getFirstDriverTerm] getInst]] $net]
}
set port_leaves 0
dict for {net source} $leaf_sources {
  if {$source eq ""} {
    incr port_leaves
  }
}
puts "register leaves kept free of new flip-flops: $port_leaves"
set new_flops 0
set leaf_load [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  set source [clock_source [$clock_pin getNet]]
  if {![dict exists $leaves $source]} {
    error "no released register leaf hangs on $source, the clock of [$inst getName]"
  }
  lassign [centre $inst] x y
  set best {}
  foreach leaf [dict get $leaves $source] {
    lassign $leaf leaf_x leaf_y net
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $::env(ECO_LEAF_SINKS)} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    error "every register leaf of $source has its ECO_LEAF_SINKS new flip-flops, so [$inst getName] has none"
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  dict incr leaf_load [[lindex $best 1] getName]
  puts [format "%-52s %-40s %s" [$inst getName] $source [[lindex $best 1] getName]]
  incr new_flops
}
puts "new flip-flops on register leaves: $new_flops"

# SCAN ENABLE
# In the same way each new flip-flop takes the scan enable net of the nearest released flip-flop, a leaf of the scan
# enable's buffer tree. The update hangs them all on one net of that tree, whose slew then breaks the limit.
set enable_leaves {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] findMTerm SE] eq "NULL"} continue
  lappend enable_leaves [list {*}[centre $inst] [[$inst findITerm SE] getNet]]
}
set enable_load [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
  lassign [centre $inst] x y
  set best {}
  foreach leaf $enable_leaves {
    lassign $leaf leaf_x leaf_y net
    if {[dict exists $enable_load [$net getName]] && [dict get $enable_load [$net getName]] >= $::env(ECO_LEAF_SINKS)} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set enable_pin [$inst findITerm SE]
  $enable_pin disconnect
  $enable_pin connect [lindex $best 1]
  dict incr enable_load [[lindex $best 1] getName]
}
puts "new flip-flops on scan enable leaves: [dict size $enable_load] nets"

# ROUTING
# Only the nets that the update and the placement touched are routed again, around the released wires.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/function_eco_drc.rpt -verbose 1
finish_routing
write_db [file rootname $::env(STAGE_OUTPUT)]_routed.odb
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)]_routed.spef
read_spef [file rootname $::env(STAGE_OUTPUT)]_routed.spef
report_stage_timing function_eco_routed

# REPAIR
# Setup, hold and limits are repaired on extracted wires, with the released cells still locked.
repair_after_eco $::env(RC_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
finish_routing
set antennas [check_antennas -report_file $::env(REPORTS)/function_eco_antennas.rpt]
puts "antenna violations: $antennas"

# FILLERS
# Released fillers go back where no new cell stands, and the gaps left beside new cells get fillers of their own.
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_kept 0
dict for {name place} $start_fillers {
  lassign $place master x y orient status
  set filler_master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$filler_master getWidth]}]
  set free 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $filler_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fillers_kept
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr fillers_added
  }
}
puts "released fillers kept: $fillers_kept of [dict size $start_fillers], new fillers: $fillers_added"

# The released cells return to the placement status they had.
dict for {name place} $start_cells {
  [$block findInst $name] setPlacementStatus [lindex $place 4]
}
global_connect
check_placement
set masters_after [cell_masters $block]
set wiring_after [net_wiring $block]

# OUTPUTS
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing function_eco_final
set slacks_after [corner_slacks]
report_clock_skew > $::env(REPORTS)/final_clock.txt
report_clock_skew -hold >> $::env(REPORTS)/final_clock.txt
report_clock_latency >> $::env(REPORTS)/final_clock.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_net_layers $::env(REPORTS)/final_net_layers.txt

# CHANGES
write_changes $::env(REPORTS)/function_eco_changes.txt $masters_before $masters_after $wiring_before $wiring_after \
  $slacks_before $slacks_after [list "released cells kept without load" $kept_unloaded \
  "released fillers removed" [expr {[dict size $start_fillers] - $fillers_kept}] "fillers added" $fillers_added \
  "router markers, wiring faults" "0, 0 (the stage stops on any)" "antenna violations" $antennas]

# DROP
source $::env(FLOW_DIR)/ir.tcl
