source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# SCRATCH LAYOUT
# Every net that keeps its wiring is a special net here, so the router takes the changed nets alone and moves no
# other wire. It reads the layout from DEF, as its database of the routed layout would not load here.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTE_INPUT)
set block [ord::get_db_block]

set changed {}
set rerouted {}
set nets [open $::env(ECO_NETS)]
while {[gets $nets line] >= 0} {
  lassign [split $line \t] name mode
  lappend changed $name
  if {$mode eq "route"} {
    lappend rerouted [$block findNet $name]
  }
}
close $nets
puts "nets to route: [llength $changed], held as special nets: [expr {[llength [$block getNets]] - [llength $changed]}]"

# ROUTE
# New wiring keeps to M1 to M4, so that no mask from V4 up changes. The global routes keep to that range, and the
# detailed router follows them. Its own range stays that of the design, because it takes up every net with wire
# above its top layer, and a branch net keeps its wiring above M4.
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
keep_nets_on_layers $rerouted $::env(ECO_LAYERS)
global_route -verbose
route_changed_nets $::env(ROUTE_DRC) {*}[split $::env(SIGNAL_LAYERS) -]

write_def $::env(ROUTE_OUTPUT)
