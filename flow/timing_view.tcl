set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, since with two loaded the fast view took the slow corner's minimum period.
define_corners $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# DELAY CALCULATION
# The layout tool's timer counts two inputs of one gate that carry one signal as switching together, which made the
# early paths through such gates (AO32 with A2 and A3 tied) up to 16 ps faster than flat sign-off reads them. The
# view takes the settings that time each input on its own, as the sign-off timer does.
eval $::env(VIEW_TIMER_SETTINGS)

# CONSTRAINTS
# The copy has no set_driving_cell, so that no arc from an input counts a driver that the chip replaces with its own.
# A constraint that names nothing stops the view, as it would leave paths out of the model.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }
puts -nonewline $messages
if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
  error "constraints: $unmatched"
}
set_propagated_clock [all_clocks]

# VIEW
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(TOP) $::env(VIEW_OUTPUT)
