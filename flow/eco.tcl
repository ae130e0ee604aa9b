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

source $::env(FLOW_DIR)/changes.tcl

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
# Every gap in every row is filled with plain fillers, which carry only the rails; the taps stay where they are. The
# blockages over the spare clusters' free sites go first, since nothing is placed after this point. Each is one row
# high, and the macro keep-outs, which stand many rows high, stay.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set cleared 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] dy] <= $row_height} {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
puts "spare cluster blockages cleared: $cleared"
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
write_changes $::env(REPORTS)/eco_changes.txt $masters_before $masters_after $wiring_before $wiring_after \
  $slacks_before $slacks_after [list "router markers, wiring faults" "0, 0 (the stage stops on any)" \
  "antenna violations" $antennas "fillers placed" $fillers]

# DROP
source $::env(FLOW_DIR)/ir.tcl
