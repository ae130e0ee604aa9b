source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GLOBAL PLACEMENT
source $::env(FLOW_DIR)/padding.tcl
apply_padding
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_tns > $::env(REPORTS)/place_global_timing.txt
report_wns >> $::env(REPORTS)/place_global_timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORTS)/place_global_timing.txt
set chains_open 1
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
