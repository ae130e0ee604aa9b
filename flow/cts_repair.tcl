source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_repair_before

# REPAIR
# Both corners are loaded, so hold is repaired at the fast one while setup is kept at the slow one.

# The scan enable's nets are constant under case analysis, and the repair leaves constant nets alone while sign-off
# still holds them to their slew limit, so the case analysis is lifted while limits are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
apply_padding
detailed_placement
repair_timing -setup -hold -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN)
apply_padding
detailed_placement

# SCAN WIRES
# Setup repair takes out buffers that the limit on wire length put in. It left 85 um wires from scan_in ports to far
# chain heads, whose estimates read up to 22 ps more hold slack than their extraction (runs spares-1 and spares-3).
# A net that feeds one scan input alone gets a buffer every MAX_WIRE_LENGTH again. The delay only adds hold slack, and
# setup on these paths has hundreds of picoseconds to spare. Keeping every such buffer instead cost 0.12 mW (spares-4).
proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_wires 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [unused_spare $inst]} continue
  set net [$scan_input getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstDriverTerm]
  if {$driver eq "NULL"} continue
  lassign [place_of [$driver getInst]] from_x from_y
  lassign [place_of $inst] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($length / $::env(MAX_WIRE_LENGTH))) - 1}]
  set load [get_pins "[$inst getName]/SI"]
  for {set index $count} {$index > 0} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set buffer [insert_buffer -load_pins $load -buffer_cell $::env(SCAN_WIRE_BUFFER) -buffer_name scan_wire \
      -net_name scan_wire -location [list [expr {($from_x + ($to_x - $from_x) * $fraction) / double($dbu)}] \
      [expr {($from_y + ($to_y - $from_y) * $fraction) / double($dbu)}]]]
    set load [get_pins "[get_full_name $buffer]/A"]
    incr scan_wires
  }
}
puts "buffers put back on scan wires: $scan_wires"
apply_padding
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts_repair
report_clock_skew > $::env(REPORTS)/cts_repair_clock.txt
report_clock_skew -hold >> $::env(REPORTS)/cts_repair_clock.txt
report_clock_latency >> $::env(REPORTS)/cts_repair_clock.txt
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
