source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
read_guides [file rootname $::env(STAGE_INPUT)].guide
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
finish_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check has nothing to hold the nets to and passes empty.
set antennas [check_antennas -report_file $::env(REPORTS)/route_antennas.rpt]
puts "antenna violations: $antennas"

# OUTPUTS
# The rows stay unfilled here, because the repair of the ECO stage still places cells. The database and the DEF are
# written ahead of the extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_stage_timing route_detail
