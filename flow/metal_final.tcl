set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/report.tcl
source $::env(LAYOUT_HOOKS)

# LIBRARIES AND LAYOUT
# The spliced DEF is the metal-only change's layout, read with both corners as the flow's stages read theirs.
define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_def $::env(FINAL_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC_FUNC) }
puts -nonewline $messages
if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
  error "constraints: $unmatched"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_wire_rc -clock -layer M5
estimate_by_extraction_rules $::env(RC_RULES)

# CHECKS
# Placement is the start's, so any fault here is in the start. The wiring must have no open, dead end or ring, and
# the router's own check no marker.
check_placement
lassign [routed_faults $::env(REPORTS)/metal_eco_drc.rpt] faults markers
puts "wiring faults: $faults, router markers: $markers"
if {$faults || $markers} {
  error "the changed wiring has $faults faults and $markers router markers"
}

# SPARES
# A DEF carries no dont_touch, so the spares of the record and their tie nets are marked again, as the start left
# them, before the stage checks count them.
set spare_record [open $::env(REPORTS)/spares.tsv]
gets $spare_record
while {[gets $spare_record line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 1]]
  if {$inst eq "NULL"} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      $net setDoNotTouch 1
    }
  }
}
close $spare_record
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

# OUTPUTS
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# TIMING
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

# NEW PATHS
# Every path that starts or ends at a used spare, at SS and FF, with its slack.
set out [open $::env(REPORTS)/metal_eco_paths.txt w]
puts $out [format "%-6s %-6s %8s  %-48s %s" corner check slack_ps startpoint endpoint]
set list [open $::env(ECO_SPARES)]
set spares [get_cells [split [string trim [read $list]] \n]]
close $list
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set paths [concat [find_timing_paths -from $spares -path_delay $delay -corner $corner -group_path_count 200 \
      -endpoint_path_count 1] [find_timing_paths -to $spares -path_delay $delay -corner $corner -group_path_count 200 \
      -endpoint_path_count 1] [find_timing_paths -through [get_pins -of_objects $spares] -path_delay $delay \
      -corner $corner -group_path_count 200 -endpoint_path_count 1]]
    set seen [dict create]
    foreach path $paths {
      set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      puts $out [format "%-6s %-6s %8.1f  %-48s %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out

# DROP
source $::env(FLOW_DIR)/ir.tcl
