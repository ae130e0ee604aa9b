source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$::env(REACH_SPEF) ne ""} {
  read_spef $::env(REACH_SPEF)
} else {
  estimate_parasitics -placement
}

# LATTICE EXTENT
# The spare lattice spans the top row's width and the rows' height.
set top_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]] end 0]
set rows_box [list [[$top_row getBBox] xMin] [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]] \
  [[$top_row getBBox] xMax] [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]]
set rows_file [open $::env(REACH_ROWS) w]
puts $rows_file [join [lmap value $rows_box { format %.3f [expr {$value / double($dbu)}] }] " "]
close $rows_file

# SAMPLE
# Every REACH_EVERY-th functional flip-flop by name, whose data input is timed at the slow corner.
set die [$block getCoreArea]
set flops {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
  lappend flops $inst
}
set sample {}
for {set index 0} {$index < [llength $flops]} {incr index $::env(REACH_EVERY)} {
  set inst [lindex $flops $index]
  set slack [get_property [get_pins "[$inst getName]/D"] slack_max]
  if {$slack eq "INF" || $slack > 900} continue
  lappend sample $inst
}

# ONE SPARE STAGE
# The gate stands a given distance from the data input along the row, towards the core's centre, and is wired
# between the input and its net, so the net runs out to the gate and back. Estimates are redone each time, since
# the timer keeps the old wires until then.
proc spare_stage_delay {inst master_name distance} {
  global block dbu die
  set pin [$inst findITerm D]
  set name "[$inst getName]/D"
  set before [get_property [get_pins $name] slack_max]
  set net [$pin getNet]
  set box [$inst getBBox]
  set step [expr {round($distance * $dbu)}]
  set x [expr {[$box xMin] < ([$die xMin] + [$die xMax]) / 2 ? [$box xMin] + $step : [$box xMin] - $step}]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] reach_gate]
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block reach_net]
  $pin disconnect
  $pin connect $stage_net
  [$gate findITerm A] connect $net
  [$gate findITerm Y] connect $stage_net
  estimate_parasitics -placement
  set after [get_property [get_pins $name] slack_max]
  $pin disconnect
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $stage_net
  $pin connect $net
  return [expr {$before - $after}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
}

estimate_parasitics -placement
set report [open $::env(REACH_REPORT) w]
puts $report "flip-flops sampled: [llength $sample] of [llength $flops]"
puts $report [format "%-24s %8s %8s %8s %8s" gate distance_um mean_ps p90_ps max_ps]
set delays {}
foreach master_name $::env(REACH_GATES) {
  foreach distance $::env(REACH_DISTANCES) {
    set values [lmap inst $sample { spare_stage_delay $inst $master_name $distance }]
    set p90 [percentile $values 0.9]
    dict set delays $master_name $distance $p90
    puts $report [format "%-24s %8.1f %8.1f %8.1f %8.1f" $master_name $distance \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $p90 [tcl::mathfunc::max {*}$values]]
  }
}

# TIGHT ENDPOINTS
# Endpoints at the slow corner whose setup slack is under the 90th percentile delay of each gate at each distance,
# by the unit that holds them.
if {$::env(REACH_SPEF) ne ""} {
  read_spef $::env(REACH_SPEF)
}
set ends {}
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 200 -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit [lindex [split $name .] 0]
  if {[$pin is_top_level_port]} {
    set unit ports
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  lappend ends [list $name [format %.1f [get_property $path slack]] $unit \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}
set tight [open $::env(REACH_TIGHT) w]
puts $tight "endpoint\tslack_ps\tunit\tx_um\ty_um"
foreach end $ends {
  puts $tight [join $end \t]
}
close $tight
puts $report ""
puts $report [format "%-24s %8s %8s %s" gate distance_um ends "by unit"]
dict for {master_name by_distance} $delays {
  dict for {distance p90} $by_distance {
    set units {}
    set count 0
    foreach end $ends {
      if {[lindex $end 1] < $p90} {
        dict incr units [lindex $end 2]
        incr count
      }
    }
    puts $report [format "%-24s %8.1f %8d %s" $master_name $distance $count [lsort -stride 2 -index 1 -integer -decreasing $units]]
  }
}
close $report
