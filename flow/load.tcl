set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is repaired at the slow corner; the fast corner is loaded too, so hold is seen from the start.
define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}

# DESIGN
if {$::env(STAGE_INPUT) ne ""} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
# A constraint that names nothing stops the flow, since it would silently leave paths untimed.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(SDC_FUNC) }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
    error "constraints: $unmatched"
  }
}
read_constraints

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which the drop analysis needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Clock nets above the last buffer level route on M5 to M7, so their estimates use M5.
set_wire_rc -clock -layer M5
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(RC_RULES)
if {$::env(STAGE_INPUT) ne ""} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# CELLS
set_dont_use $::env(PNR_DONT_USE)
