source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# The via stacks from M5 to M8 climb on the M7 track under the centre of each M5 strap and land on an M6 track near the
# centre of each M8 strap. Both tracks are the free one midway between two reserved ones, since a stack's M6 pad is
# 54 nm wide and so needs 72 nm to a wire on a reserved track. pdngen puts the first strap's centre at the offset and
# the other net's strap one spacing further, edge to edge. Half the M5 pitch (1.152 um) would put the VSS straps on
# reserved tracks, so their spacing is cut to whole periods of the reserved tracks (VSS 1.024 um from VDD).
proc layer_tracks {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [expr {$layer_name eq "M6" ? [$grid getGridY] : [$grid getGridX]}]
}
proc free_centre {layer_name origin pitch} {
  set tracks [layer_tracks $layer_name]
  set centre [expr {[lindex $tracks [expr {$::env(RESERVED_EVERY) / 2}]] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {fmod($centre - $origin + 100 * $pitch, $pitch)}]
}
proc pair_spacing {layer_name pitch width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tracks [layer_tracks $layer_name]
  set period [expr {[lindex $tracks $::env(RESERVED_EVERY)] - [lindex $tracks 0]}]
  set half [expr {round($pitch * $dbu) / 2 / $period * $period}]
  return [expr {($half - round($width * $dbu)) / double($dbu)}]
}
set strap_width 0.12
set strap_offset [free_centre M7 $core_lx $::env(STRAP_PITCH)]
set strap_spacing [pair_spacing M7 $::env(STRAP_PITCH) $strap_width]
set mesh_offset [free_centre M6 $core_ly $::env(MESH_PITCH)]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $::env(STRAP_PITCH) -offset $strap_offset \
  -spacing $strap_spacing
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_WIDTH)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -ongrid {M6 M7} -min_width_layers {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 stripes, crossed by M5 straps at a finer pitch than the core's, since the macro row
# draws about twice the block's mean current density.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set macro_lx [expr {[[$inst getBBox] xMin] / double($dbu)}]
    break
  }
}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [free_centre M7 $macro_lx $::env(MACRO_STRAP_PITCH)] \
  -spacing [pair_spacing M7 $::env(MACRO_STRAP_PITCH) $strap_width]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -ongrid {M6 M7} -min_width_layers {M6 M7}

# FREE TRACKS FOR THE STACKS
# The M8 straps keep their even spacing, which the 1.0 um rule of wide M8 needs, so each VSS strap is centred on a
# reserved M6 track. While pdngen runs, the M6 grid holds only the middle free tracks, and those stacks land on a free
# track 128 nm off their strap's centre.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
if {[$m6_grid getNumGridPatternsX] != 1 || [$m6_grid getNumGridPatternsY] != 1} {
  error "the M6 track grid has more than one pattern in a direction"
}
set m6_tracks [list [$m6_grid getGridPatternX 0] [$m6_grid getGridPatternY 0]]
lassign [lindex $m6_tracks 1] origin count step
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}[lindex $m6_tracks 0]
$m6_grid addGridPatternY [expr {$origin + $::env(RESERVED_EVERY) / 2 * $step}] [expr {$count / $::env(RESERVED_EVERY)}] \
  [expr {$::env(RESERVED_EVERY) * $step}]

pdngen

odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}[lindex $m6_tracks 0]
$m6_grid addGridPatternY {*}[lindex $m6_tracks 1]

# RESERVED TRACKS
# The obstructions come after the grid, which pdngen would otherwise refuse to stack through; the grid was laid
# off them above, and the check below holds it to that.
source $::env(FLOW_DIR)/reserved_tracks.tcl

# V7 ENCLOSURE
# The pads follow the removal of stacks on reserved tracks, so none is left without its vias.
# The kit's via rule from M7 to M8 has no M7 enclosure, so the ends of each cut column stand flush with the M7 pad,
# and the deck wants 11 nm on two opposite sides (V7.M7.EN.1). Each column gets an M7 pad 11 nm longer at both
# ends, along its own track.
set m7 [$tech findLayer M7]
set pads 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set columns {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set cuts [lmap part [$box getViaBoxes] { expr {[[$part getTechLayer] getName] eq "V7" ? $part : [continue]} }]
      if {![llength $cuts]} continue
      lappend columns [list [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]] \
        [expr {[tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]] - 11}] \
        [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]] \
        [expr {[tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]] + 11}]]
    }
    foreach column $columns {
      odb::dbSBox_create $swire $m7 {*}$column STRIPE
      incr pads
    }
  }
}
puts "M7 pads under V7 columns: $pads"

source $::env(FLOW_DIR)/ir.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
