source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# CORE SIZE
# Cells count at their scan-swapped size, with one site on each side of every padded cell, and macros in full.
source $::env(FLOW_DIR)/padding.tcl
set padded [padded_masters]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set name SDFHx${drive}_ASAP7_75t_$flavour
    set width [expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
  }
  if {$name in $padded} {
    set width [expr {$width + 2 * $site_width}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
# The frozen core is used as given, and the size that the count would give is reported beside it.
set counted_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
lassign $::env(CORE_SIZE) core_width core_height
set snapped_width [expr {round($core_width / $site_width) * $site_width}]
set snapped_height [expr {round($core_height / $row_height) * $row_height}]
if {abs($snapped_width - $core_width) > 1e-6 || abs($snapped_height - $core_height) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}

set sizes [open $::env(REPORTS)/floorplan_size.txt w]
puts $sizes [format "cell_area_um2 %.1f" $cell_area]
puts $sizes [format "macro_area_um2 %.1f" $macro_area]
puts $sizes [format "core_from_count_um2 %.1f" $counted_area]
puts $sizes [format "core_um %.3f %.3f" $core_width $core_height]
puts $sizes [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizes

# OUTLINE
# The core's corner is snapped to the site and row grid, and the die is drawn at its frozen size around it.
set margin $::env(CORE_MARGIN)
set core_lx [expr {round($margin / $site_width) * $site_width}]
set core_ly [expr {round($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
lassign $::env(DIE_SIZE) die_width die_height
if {$die_width < $core_ux + $core_lx - 1e-6 || $die_height < $core_uy + $core_ly - 1e-6} {
  error "die $die_width x $die_height um leaves less margin above or east of the core than below or west of it"
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
if {[llength [$block getRows]] != $::env(CORE_ROWS)} {
  error "the floorplan has [llength [$block getRows]] rows, not $::env(CORE_ROWS)"
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# MACROS
source $::env(FLOW_DIR)/macros.tcl

# PINS
source $::env(FLOW_DIR)/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SCAN SWAP
source $::env(FLOW_DIR)/scan_swap.tcl

# OUTPUTS
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
report_design_area
