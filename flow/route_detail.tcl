source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
read_guides [file rootname $::env(STAGE_INPUT)].guide
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
finish_routing

# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the extracted routes at both corners, and the changed nets are routed again. The
# repair legalizes the cells it adds, so the padding is set for it as for every other legalization.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)]_routed.spef
read_spef [file rootname $::env(STAGE_OUTPUT)]_routed.spef
report_stage_timing route_detail_before_repair
apply_padding
repair_after_route $::env(RC_RULES) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
  [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
finish_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check has nothing to hold the nets to and passes empty.
set antennas [check_antennas -report_file $::env(REPORTS)/route_antennas.rpt]
puts "antenna violations: $antennas"

# FILLERS
# Every gap in every row is filled with plain fillers, which carry only the rails; the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OUTPUTS
# The database and the DEF are written ahead of the last extraction, which drops the router's patches. The repair
# above routes again and cleans up after its own extractions.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing final
report_clock_skew > $::env(REPORTS)/final_clock.txt
report_clock_skew -hold >> $::env(REPORTS)/final_clock.txt
report_clock_latency >> $::env(REPORTS)/final_clock.txt
# The scan enable's nets are constant in both modes, but sign-off holds them to their limits too.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_net_layers $::env(REPORTS)/final_net_layers.txt

# DROP
source $::env(FLOW_DIR)/ir.tcl
