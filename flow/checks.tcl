# STAGE CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply.
set failures {}

# Before the chains are stitched, the scan inputs of the flip-flops are open and left out. Unused spares are left out
# too, since their inputs are tied and their clock pins carry no clock until a metal-only change wires them in.
source $::env(FLOW_DIR)/spare_wiring.tcl
set spare_names [lmap inst [unused_spares $block] { $inst getName }]
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops }
puts $setup_messages
unset -nocomplain section
set spare_pins 0
set listed {}
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> verb count section]} {
    dict set listed $section [list $count 0]
    if {[regexp {output ports missing|combinational loop} $section]} {
      lappend failures $line
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[info exists section]} {
      dict set listed $section [list [lindex [dict get $listed $section] 0] [expr {[lindex [dict get $listed $section] 1] + 1}]]
    }
    set inst_name [string map {\\ {}} [join [lrange [split $pin /] 0 end-1] /]]
    if {$chains_open && [string match */SI $pin]} continue
    if {[lsearch -exact $spare_names $inst_name] >= 0} {
      incr spare_pins
      continue
    }
    lappend failures "unconstrained or unclocked: $pin"
  }
}
dict for {section counts} $listed {
  if {[lindex $counts 0] != [lindex $counts 1]} {
    lappend failures "check_setup counts [lindex $counts 0] $section and lists [lindex $counts 1]"
  }
}
unset -nocomplain section
puts "pins of unused spares left out of the setup check: $spare_pins"

# SPARES
# Every spare of the record still stands unused, with its cell type, place and status, and dont_touch. After a
# metal-only change, the spares that it lists in ECO_SPARES must be used by their wiring instead.
set used_spares {}
if {[info exists ::env(ECO_SPARES)]} {
  set used_list [open $::env(ECO_SPARES)]
  set used_spares [split [string trim [read $used_list]] \n]
  close $used_list
}
if {[file exists $::env(REPORTS)/spares.tsv]} {
  set spare_record [open $::env(REPORTS)/spares.tsv]
  gets $spare_record
  set spare_counts {}
  set spare_rows 0
  while {[gets $spare_record line] >= 0} {
    lassign [split $line \t] cluster name master
    incr spare_rows
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "spare $name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend failures "spare $name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend failures "spare $name is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
    }
    if {$name in $used_spares} {
      if {[lsearch -exact $spare_names $name] >= 0} {
        lappend failures "spare $name, which the change uses, is still unused by its wiring"
      }
    } elseif {[lsearch -exact $spare_names $name] < 0} {
      lappend failures "spare $name is no longer unused by its wiring"
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
          lappend failures "tie net [$net getName] of spare $name is not dont_touch"
        }
      }
    }
    dict incr spare_counts "$cluster $master"
  }
  close $spare_record
  if {[llength $spare_names] + [llength $used_spares] != $spare_rows} {
    lappend failures "[llength $spare_names] unused spares by wiring and [llength $used_spares] used, against\
      $spare_rows in the record"
  }
  set by_master {}
  dict for {key count} $spare_counts {
    dict incr by_master [lindex $key 1] $count
  }
  puts "spares by cell type, [dict size $spare_counts] cluster and type pairs:"
  dict for {master count} [lsort -stride 2 $by_master] {
    puts [format "  %-24s %4d" $master $count]
  }
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 20] \n]
  error "[llength $failures] stage checks failed"
}
