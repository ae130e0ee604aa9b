# Macro origins lie on a 0.768 um grid, a common period of the M4 tracks and the reserved M7 tracks, so that one
# strap offset fits every macro.
set macro_pitch [expr {768 * $dbu / 1000}]
proc on_grid {value direction} {
  global macro_pitch dbu
  set steps [expr {$value * $dbu / double($macro_pitch)}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {int($steps) * $macro_pitch}]
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  if {![regexp {u_sram_b(\d)_a(\d)} [$inst getName] -> bank antenna]} {
    error "macro [$inst getName] has no bank and antenna in its name"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$::env(OUTLINE) eq "tall"} {
    # MACRO COLUMNS
    # Antennas 0 and 1 stand in the west column, mirrored with their pins east, and antennas 2 and 3 in the east
    # column with their pins west, so every pin faces the core. From the north edge down a column holds the upper
    # antenna's banks 1 and 0, then the lower antenna's, each macro one grid step or more below two halos.
    set slot [expr {3 - 2 * ($antenna % 2) - $bank}]
    set step [expr {[on_grid [expr {$height + 2 * $::env(MACRO_HALO)}] up] / double($dbu)}]
    set y [expr {[on_grid [expr {$core_uy - $height}] down] - round($slot * $step * $dbu)}]
    if {$antenna < 2} {
      set orient MY
      set x [on_grid $core_lx up]
    } else {
      set orient R0
      set x [on_grid [expr {$core_ux - $width}] down]
    }
  } else {
    # MACRO ROW
    # Each antenna has a pair of macros facing one pin channel: bank 0 mirrored with its pins east, bank 1 with its
    # pins west. Pairs stand west to east for antennas 0 to 3, flush with the north edge of the core.
    set centre [expr {$core_lx + ($antenna + 0.5) * $core_width / 4.0}]
    set west [on_grid [expr {$centre - $::env(PIN_CHANNEL) / 2 - $width}] down]
    if {$bank == 0} {
      set orient MY
      set x $west
    } else {
      set orient R0
      set x [on_grid [expr {$west / double($dbu) + $width + $::env(PIN_CHANNEL)}] up]
    }
    set y [on_grid [expr {$core_uy - $height}] down]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
if {[llength $macros] != 8} {
  error "found [llength $macros] macros of fakeram_256x64, not 8"
}

# MACRO KEEP-OUTS
# The area of the macros, their halos and the strip out to the core's edge gets no rows and a hard blockage, since
# short rows get no taps. On the wide outline that is the strip across the north of the core. On the tall outline it
# is each column, from the core's edge to its halo on the core side, and the rows between the columns are cut to
# the span between them.
proc snap_rows {value direction} {
  global core_ly row_height
  set rows [expr {($value - $core_ly) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$core_ly + $rows * $row_height}]
}
proc snap_sites {value direction} {
  global core_lx site_width
  set sites [expr {($value - $core_lx) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$core_lx + $sites * $site_width}]
}
set halo $::env(MACRO_HALO)
set keep_outs {}
if {$::env(OUTLINE) eq "tall"} {
  foreach side {west east} {
    set column [lmap inst $macros {
      set box [$inst getBBox]
      expr {($side eq "west") == ([$box xMin] < ($core_lx + $core_ux) / 2 * $dbu) ? $box : [continue]}
    }]
    if {[llength $column] != 4} {
      error "the $side column holds [llength $column] macros, not 4"
    }
    set bottom [snap_rows [expr {[tcl::mathfunc::min {*}[lmap box $column { $box yMin }]] / double($dbu) - $halo}] down]
    if {$side eq "west"} {
      set inner [snap_sites [expr {[tcl::mathfunc::max {*}[lmap box $column { $box xMax }]] / double($dbu) + $halo}] up]
      lappend keep_outs [list $core_lx $bottom $inner $core_uy]
    } else {
      set inner [snap_sites [expr {[tcl::mathfunc::min {*}[lmap box $column { $box xMin }]] / double($dbu) - $halo}] down]
      lappend keep_outs [list $inner $bottom $core_ux $core_uy]
    }
  }
  lassign [lindex $keep_outs 0] - west_bottom west_inner
  lassign [lindex $keep_outs 1] east_inner east_bottom
  set column_bottom [expr {min($west_bottom, $east_bottom)}]
  set sites [expr {round(($east_inner - $west_inner) / $site_width)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($column_bottom * $dbu)} continue
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {round($west_inner * $dbu)}] $row_y $orient HORIZONTAL $sites \
      [$site getWidth]
  }
} else {
  set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
  set strip_bottom [snap_rows [expr {$macro_bottom / double($dbu) - $halo}] down]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > round($strip_bottom * $dbu)} {
      odb::dbRow_destroy $row
    }
  }
  lappend keep_outs [list $core_lx $strip_bottom $core_ux $core_uy]
}
foreach keep_out $keep_outs {
  odb::dbBlockage_create $block {*}[lmap value $keep_out { expr {round($value * $dbu)} }]
}
