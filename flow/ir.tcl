# STATIC DROP
# The chip's bump pads feed the M9 mesh. Each is modelled as its footprint, on a grid of half the bump pitch with VDD
# and VSS alternating, so each net has a bump every BUMP_PITCH along both axes. Each SRAM draws its 3 mW.
set die [$block getDieArea]
set step [expr {$::env(BUMP_PITCH) / 2.0}]
set sources [dict create VDD {} VSS {}]
for {set i 0} {($i + 0.5) * $step * $dbu < [$die xMax]} {incr i} {
  for {set j 0} {($j + 0.5) * $step * $dbu < [$die yMax]} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    dict lappend sources $net [list [expr {($i + 0.5) * $step}] [expr {($j + 0.5) * $step}]]
  }
}
# The same pads, as points on the M9 straps under each pad at three heights, are the sign-off's feed points.
set points [open $::env(REPORTS)/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set rows {}
  foreach place [dict get $sources $net] {
    lassign $place x y
    foreach strap [lsort -unique -real -index 0 $straps] {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $::env(BUMP_SIZE) / 2.0} continue
      foreach dy [list [expr {-$::env(BUMP_SIZE) / 3.0}] 0 [expr {$::env(BUMP_SIZE) / 3.0}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y > $strap_bottom && $point_y < $strap_top} {
          lappend rows [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  puts $points "sources.$net = \[\n  [join $rows ",\n  "],\n\]"
}
close $points

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) / 1000.0}]
  }
}
set drop [open $::env(REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]_ir.txt w]
foreach net {VDD VSS} {
  set file $::env(REPORTS)/[string tolower $net].vsrc
  set out [open $file w]
  foreach place [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, %.1f, %.3f" {*}$place $::env(BUMP_SIZE) [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}]]
  }
  close $out
  check_power_grid -net $net
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}] -corner ss
  with_output_to_variable text { analyze_power_grid -net $net -corner ss -vsrc $file }
  puts $text
  puts $drop "$net\n$text"
}
close $drop
report_power -corner ss >> $::env(REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]_ir.txt
