set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABSTRACT
# The abstract bloats the reserved tracks' obstructions into one over the whole of M6 and M7. Those two layers are
# written again from the track list below.
write_abstract_lef $::env(VIEW_ABSTRACT)

# RESERVED TRACKS
# Every fourth track from the first of the grid, as the floorplan reserved them, in database units.
set die [$block getDieArea]
set out [open $::env(VIEW_TRACKS) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer_name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $::env(RESERVED_EVERY)} {
    lappend reserved [lindex $tracks $index]
  }
  puts $out "layer $layer_name [$layer getDirection] [$layer getWidth] [$layer getSpacing] $reserved"
  puts "reserved tracks on $layer_name: [llength $reserved] of [llength $tracks]"
}
close $out
