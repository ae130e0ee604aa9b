# STAGE CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply.
set failures {}

# Before the chains are stitched, the scan inputs of the flip-flops are open and left out.
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops }
puts $setup_messages
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && !($chains_open && [string match */SI $pin])} {
    lappend failures "unconstrained or unclocked: $pin"
  } elseif {[regexp {Warning: There (is|are) \d+ (output ports missing|register/latch pins with no clock|combinational loop)} $line]} {
    lappend failures $line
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
