source $::env(FLOW_DIR)/load.tcl
if {$::env(SLACK_PROPAGATED)} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
if {$::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
} else {
  estimate_parasitics -placement
}

# SETUP SLACK BY CLASS
# Each end's worst setup path at SS, classed by the register it ends on with its bit indices taken off, or by the port
# at either end. A class is listed with its ends and its worst slack, and each unit with its worst class.
proc class_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}
set classes [dict create]
foreach path [find_timing_paths -path_delay max -corner ss -slack_max $::env(SLACK_LIMIT) -group_path_count 1000000 \
  -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[get_property $end is_port]} {
    set class "port [class_of $end]"
  } elseif {[get_property $start is_port]} {
    set class "port [class_of $start] to [class_of $end]"
  } else {
    set class [class_of $end]
  }
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $slack [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 1] + 1 : 1}]]
  } else {
    dict set classes $class [list [lindex [dict get $classes $class] 0] [expr {[lindex [dict get $classes $class] 1] + 1}]]
  }
}
set out [open $::env(SLACK_TABLE) w]
puts $out "class\tends\tworst_ps"
set rows {}
dict for {class figures} $classes {
  lappend rows [list $class [lindex $figures 1] [lindex $figures 0]]
}
foreach row [lsort -real -index 2 $rows] {
  puts $out [format "%s\t%d\t%.1f" {*}$row]
}
close $out
