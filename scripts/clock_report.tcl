# Insertion delay and skew of each clock at one corner in one mode, with the SRAMs' offset from the registers' mean,
# read from a DEF with its extracted parasitics, or with placement estimates where none are given.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([expr {$corner eq "ss" ? "SLOW_LIBS" : "FAST_LIBS"}]) {
  read_liberty $lib
}

# DESIGN
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env([expr {$mode eq "func" ? "SDC_FUNC" : "SDC_SHIFT"}])
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# FIGURES
# Latency is taken midway between the early and late arrival of the rising edge, as the port budgets take it.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# A register that the mode leaves without a clock edge has no arrival, and is counted apart.
proc clocked {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e9 && abs($late) < 1e9}
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-6s %-6s %-9s %8s %10s %10s %10s %10s %10s %8s" mode corner clock sinks mean_ps min_ps max_ps \
  skew_ps late_skew_ps slew_ps]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
foreach clock {clk ring_clk} {
  set unclocked 0
  set latencies {}
  set late {}
  set slews {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} continue
    if {![clocked $pin]} {
      incr unclocked
      continue
    }
    lappend latencies [latency $pin]
    lappend late [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  puts $out [format "%-6s %-6s %-9s %8d %10.1f %10.1f %10.1f %10.1f %10.1f %8.1f" $mode $corner $clock [llength $latencies] \
    $mean $low $high [expr {$high - $low}] $late_skew [tcl::mathfunc::max {*}$slews]]
  if {$unclocked} {
    puts $out "  $unclocked registers of $clock have no arrival in this mode"
  }
  set means($clock) $mean
}
puts $out ""
puts $out [format "%-45s %10s %12s" sram latency_ps offset_ps]
foreach pin $sram_pins {
  set value [latency $pin]
  puts $out [format "%-45s %10.1f %12.1f" [get_full_name $pin] $value [expr {$means(clk) - $value}]]
}
close $out
