# NETLIST UPDATE
# The layout tool's netlist update changes a routed design until every register, macro and port takes the signal of
# the new netlist. It keeps the cells and wires that still serve, proves the rest equal, and starts new cells near
# their pins. It returns the number of nets whose pins changed.
proc take_netlist {file} {
  update_netlist $file
}

# REPAIR AFTER A FUNCTIONAL ECO
# As repair_after_route, but hold repair pads only the ends that miss the margin. By default it also keeps slack in
# hand at ends that meet it, which after a change of a few hundred cells added 1,190 buffers across the released
# layout for four ends that missed.
proc repair_after_eco {rules setup_margin hold_margin design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args {-verbose 0} -design_args $design_args
}
