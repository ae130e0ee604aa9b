source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLUSTERS
# Each full cluster's place is the centre of its cells, from the spare stage's record.
set record [open $::env(LEAVES_SPARES)]
gets $record
set boxes {}
while {[gets $record line] >= 0} {
  lassign [split $line \t] cluster name master x y
  if {![string match c* $cluster]} continue
  dict lappend boxes $cluster [list $x $y]
}
close $record

# LEAVES
# A leaf is a clock net that drives register clock pins. Its branch is the first clock gate above it, or the free
# tree of its port where no gate stands between.
proc leaf_branch {net} {
  for {set level 0} {$level < 100} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] ""]
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [list [lindex [leaf_branch [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
    }
    set passed [clock_passes $inst]
    if {$passed eq ""} {
      return ""
    }
    set net [[lindex $passed 0] getNet]
  }
  return ""
}

lassign [clock_network $block {clk ring_clk}] trunk leaves
set sinks {}
foreach net $leaves {
  set branch [leaf_branch $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend sinks [list [$net getName] {*}$branch [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# WITHIN REACH
# A leaf is within reach of a cluster when one of its registers is.
set out [open $::env(LEAVES_TABLE) w]
puts $out ".. Written by make spare-leaves from the routed layout; not edited by hand."
puts $out ""
puts $out ".. list-table:: Clock leaves with a register within $::env(SPARE_REACH) um of each full cluster"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {cluster "place (um)" "free-tree leaves" "gated leaves" "clock gates of those leaves" "ring_clk leaves"} {
  puts $out "   [expr {$heading eq "cluster" ? "* -" : "  -"}] $heading"
}
foreach cluster [lsort [dict keys $boxes]] {
  set places [dict get $boxes $cluster]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set free {}
  set gated {}
  set gates {}
  set ring {}
  foreach sink $sinks {
    lassign $sink leaf port gate sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $::env(SPARE_REACH)} continue
    if {$port eq "ring_clk"} {
      dict set ring $leaf 1
    } elseif {$gate eq ""} {
      dict set free $leaf 1
    } else {
      dict set gated $leaf 1
      regsub {\.u_icg$} $gate {} gate
      dict set gates $gate 1
    }
  }
  puts $out "   * - $cluster"
  puts $out [format "     - %.1f, %.1f" $x $y]
  puts $out "     - [dict size $free]"
  puts $out "     - [dict size $gated]"
  puts $out "     - [expr {[dict size $gates] ? [join [lmap gate [lsort [dict keys $gates]] { string cat ``$gate`` }] {, }] : {none}}]"
  puts $out "     - [dict size $ring]"
}
close $out
