set side $::env(COMPARE_SIDE)
set output [open $::env(COMPARE_FIGURES).new w]

# LIBRARIES AND DESIGN
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
if {$side eq "flat"} {
  read_spef $::env(COMPARE_SPEF)
}

# CONSTRAINTS
# The wrapper holds no register to refer a budget to, so both sides take the budgets from the clock's edge at its
# port. The figures below count from the port's own arrival, and so do not depend on the budget.
proc at_mean_arrival {clock} {
  list -clock $clock
}
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(COMPARE_SDC) }
puts -nonewline $messages
if {[regexp -line {^.*(not found|does nothing|Warning|Error).*$} $messages unmatched]} {
  error "constraints: $unmatched"
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# FIGURES
# Per port and edge: the latest arrival that setup allows and the earliest that hold allows at an input, and the
# latest and earliest arrival at an output. All count from the clock's edge at its port, which is at 0. A port that
# the case analysis holds is listed with its value.
sta::find_requireds
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
puts $output "figures $side"

proc arrival {port edge delay} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# A setup that set_max_delay bounds is marked, since a Liberty model has no such exception and turns it into an
# ordinary setup arc.
proc bounded_by_max_delay {port edge} {
  set ends [find_timing_paths -${edge}_from $port -path_delay max -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

foreach port [lsort [lmap pin [concat [all_inputs] [all_outputs]] { get_full_name $pin }]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set direction [get_property $object direction]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $object]]
  if {$value ne "X"} {
    puts $output "constant $port $value"
    continue
  }
  foreach edge {rise fall} {
    foreach {kind delay} [expr {$direction eq "input" ? {setup max hold min} : {max max min min}}] {
      set at [arrival $object $edge $delay]
      if {$at eq ""} continue
      if {$direction eq "output"} {
        puts $output [format "output %s %s %s %.2f" $port $edge $kind $at]
        continue
      }
      set slack [get_property $object slack_${delay}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e9} continue
      set allowed [expr {$kind eq "setup" ? $at + $slack : $at - $slack}]
      set bound [expr {$kind eq "setup" && [bounded_by_max_delay $object $edge] ? " max_delay" : ""}]
      puts $output [format "input %s %s %s %.2f%s" $port $edge $kind $allowed $bound]
    }
  }
}

puts $output "end"
close $output
file rename -force $::env(COMPARE_FIGURES).new $::env(COMPARE_FIGURES)
