source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PORT REGISTERS
# Each register that takes a port's input or drives its output, directly or through one inverter or buffer, is held
# to a band PORT_REGISTER_DEPTH deep along its pin's edge, one band for each run of such pins, so the interface
# registers stay at their pins. Left free on the tall outline, the placer put the ingest registers beside the SRAMs'
# write pins, a median 87 um from their pins, and the estimates of those long input wires read up to 8.1 ps more hold
# slack than their extraction (run tall-7).
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "D"} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  for {set step 0} {$step < 2} {incr step} {
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set depth [expr {round($::env(PORT_REGISTER_DEPTH) * $dbu)}]
set gap [expr {round($::env(PORT_REGISTER_GAP) * $dbu)}]
set by_edge {}
foreach bterm [$block getBTerms] {
  set register [port_register $bterm]
  set pins [$bterm getBPins]
  if {$register eq "" || ![llength $pins]} continue
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    dict lappend by_edge south [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
  } elseif {[$box yMax] >= [$die yMax]} {
    dict lappend by_edge north [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend by_edge west [list [expr {([$box yMin] + [$box yMax]) / 2}] $register]
  } else {
    dict lappend by_edge east [list [expr {([$box yMin] + [$box yMax]) / 2}] $register]
  }
}
set bands 0
set held 0
dict for {edge entries} $by_edge {
  set runs {}
  set run {}
  foreach entry [lsort -integer -index 0 $entries] {
    if {[llength $run] && [lindex $entry 0] - [lindex $run end 0] > $gap} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  lappend runs $run
  foreach run $runs {
    set low [expr {[lindex $run 0 0] - $gap / 2}]
    set high [expr {[lindex $run end 0] + $gap / 2}]
    switch $edge {
      south { set area [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
      north { set area [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
      west { set area [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
      east { set area [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    }
    set name "port_registers_${edge}_$bands"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area
    set group [odb::dbGroup_create $region $name]
    foreach entry $run {
      $group addInst [lindex $entry 1]
      incr held
    }
    incr bands
  }
}
puts "port registers held at their pins: $held in $bands bands"

# GLOBAL PLACEMENT
source $::env(FLOW_DIR)/padding.tcl
apply_padding
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_tns > $::env(REPORTS)/place_global_timing.txt
report_wns >> $::env(REPORTS)/place_global_timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORTS)/place_global_timing.txt
set chains_open 1
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
