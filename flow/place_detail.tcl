source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports

# DESIGN RULES
# scan_en is held by case analysis in both modes, so its tree is built only when asked for.
repair_design -case_ports
apply_padding
detailed_placement

# SETUP REPAIR
repair_timing -setup
apply_padding
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing place_detail
source $::env(FLOW_DIR)/ir.tcl
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# CONGESTION
# A trial global route after the outputs are written judges the south band, with a quarter of M6 and M7 reserved,
# before any clock tree or detailed route.
with_output_to_variable routing { global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/place_detail_congestion.rpt }
puts $routing
set summary [open $::env(REPORTS)/place_detail_congestion.txt w]
puts $summary $routing
close $summary
