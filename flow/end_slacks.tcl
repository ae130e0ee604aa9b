source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# A stage is timed as it timed itself: on placement estimates before routing, on its extraction after.
if {$::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
} else {
  estimate_parasitics -placement
}

# HOLD SLACK BY END
set out [open $::env(SLACK_TABLE) w]
puts $out "end\tcorner\thold_ps"
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(SLACK_LIMIT) \
    -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]]
  }
}
close $out
