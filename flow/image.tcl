read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh and the reserved-track obstructions would cover the cells, so this session drops them.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Signal wires would hide the cells, and fillers would grey out every row, so both go too.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# The picture of the spares keeps only them, their tie cells, the macros and the taps.
if {[info exists ::env(IMAGE_SPARES)]} {
  source $::env(FLOW_DIR)/spare_wiring.tcl
  set spares [unused_spares $block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [lsearch -exact $spares $inst] >= 0} continue
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
