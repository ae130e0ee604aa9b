# Each antenna has a pair of macros facing one pin channel: bank 0 mirrored with its pins east, bank 1 with its pins
# west. Pairs stand west to east for antennas 0 to 3, flush with the north edge of the core.
# Macro origins lie on a 0.768 um grid, a common period of the M4 tracks and the reserved M7 tracks, so that one
# strap offset fits every macro.
set macro_pitch [expr {768 * $dbu / 1000}]
set pair_pitch [expr {$core_width / 4.0}]
set channel $::env(PIN_CHANNEL)
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  if {![regexp {u_sram_b(\d)_a(\d)} [$inst getName] -> bank antenna]} {
    error "macro [$inst getName] has no bank and antenna in its name"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set centre [expr {$core_lx + ($antenna + 0.5) * $pair_pitch}]
  set west [expr {int(floor(($centre - $channel / 2 - $width) * $dbu / $macro_pitch)) * $macro_pitch}]
  if {$bank == 0} {
    set orient MY
    set x $west
  } else {
    set orient R0
    set x [expr {int(ceil(($west + ($width + $channel) * $dbu) / $macro_pitch)) * $macro_pitch}]
  }
  set y [expr {int(floor(($core_uy - $height) * $dbu / $macro_pitch)) * $macro_pitch}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
if {[llength $macros] != 8} {
  error "found [llength $macros] macros of fakeram_256x64, not 8"
}

# MACRO STRIP
# The strip over the macros, channels and gaps gets no rows and a hard blockage, since short rows get no taps.
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set strip_bottom [expr {$macro_bottom / double($dbu) - $::env(MACRO_HALO)}]
set strip_bottom [expr {$core_ly + floor(($strip_bottom - $core_ly) / $row_height) * $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($strip_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
