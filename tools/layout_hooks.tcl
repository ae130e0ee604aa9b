# LAYERS OF NETS
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [lmap net $nets { $net getName }]
  }
}

# ROUTE CLEAN-UP
# The layout tool's router leaves the last markers to a step of its own, which also opens rings of wire.
proc finish_routing {} {
  set left [finish_route]
  set faults [check_wiring]
  puts "router markers left: $left, wiring faults: $faults"
  if {$left || $faults} {
    error "routing ends with $left markers and $faults wiring faults"
  }
}

# REPAIR AFTER ROUTING
# The layout tool repairs on extracted wires in rounds, routes and extracts again, and takes back a round that loses.
# Hold repair pads only the ends that miss the margin, since by default it also keeps slack in hand at ends that
# meet it, which added over a thousand buffers across a layout whose hold was already repaired before routing.
proc repair_after_route {rules setup_margin hold_margin design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args {-verbose 0} -design_args $design_args
}

# NET LAYERS
proc report_net_layers {file} {
  report_net_routing > $file
}

# ESTIMATES
# The layout tool's estimates foretell its own extraction once they are given its rules, so the slack that a stage
# repairs to is nearer the routed one. The platform's own wire values stay for what the rules do not cover.
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# ROUTE OF A METAL-ONLY CHANGE
# The changed nets are routed without timing, as they are short and their slack is read after extraction, and an
# antenna is cured with metal alone, since no cell may be added. The router's range is given, because it takes up
# every net with wire above its top layer.
proc route_changed_nets {drc_file bottom top} {
  detailed_route -no_timing -bridge_antennas -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $drc_file -verbose 1
  finish_routing
}

# The router's markers on a finished layout, counted in the report of its check alone, and the wiring faults.
proc routed_faults {drc_file} {
  detailed_route -check_only -output_drc $drc_file -verbose 0
  set report [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  list [check_wiring -verbose] $markers
}
