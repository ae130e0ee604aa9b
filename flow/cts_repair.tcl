source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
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
