source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ROWS
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
set rows [lmap entry $rows { lindex $entry 0 }]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getBBox] dy]
set rows_x_min [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set rows_x_max [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set rows_y_min [[[lindex $rows 0] getBBox] yMin]
set rows_y_max [[[lindex $rows end] getBBox] yMax]

# MIXES
# An entry is a cell and its count, as NAND2x1:2; the flavour comes from the cluster.
proc expand_mix {mix flavour} {
  set masters {}
  foreach entry $mix {
    lassign [split $entry :] cell count
    if {$count eq ""} {
      set count 1
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters ${cell}_ASAP7_75t_$flavour
    }
  }
  return $masters
}

# Instances are named by cluster and kind, for reading; every check decides a spare's state from its wiring.
proc kind {master_name} {
  regsub {_ASAP7_75t_\w+$} $master_name {} cell
  if {[string match SDFH* $cell]} {
    return dff
  }
  regsub {x[0-9p]+f?$} [string tolower $cell] {} kind
  return $kind
}

# CLUSTER GRID
# Full clusters sit on a lattice inset from the edges of the top row, which spans the rows between the macro columns
# on the tall outline and every row on the wide one, and from the rows' south and north ends. More full clusters
# stand at the points that SPARE_BAND_CLUSTERS gives (um), where the lattice leaves a corner of the rows short.
# LVT gate clusters sit in the middle of the lattice cells that the configuration lists by column and row, where the
# tight endpoints are.
set lattice_x_min [[[lindex $rows end] getBBox] xMin]
set lattice_x_max [[[lindex $rows end] getBBox] xMax]
set inset [expr {round($::env(SPARE_INSET) * $dbu)}]
set pitch_x [expr {double($lattice_x_max - $lattice_x_min - 2 * $inset) / ($::env(SPARE_COLUMNS) - 1)}]
set pitch_y [expr {double($rows_y_max - $rows_y_min - 2 * $inset) / ($::env(SPARE_ROWS) - 1)}]
set clusters {}
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
  for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    lappend clusters [list [format c%02d [expr {$row * $::env(SPARE_COLUMNS) + $column}]] \
      [expr {$lattice_x_min + $inset + $column * $pitch_x}] [expr {$rows_y_min + $inset + $row * $pitch_y}] \
      [expand_mix $::env(SPARE_CLUSTER_MIX) $::env(SPARE_CLUSTER_FLAVOUR)]]
  }
}
set index [llength $clusters]
foreach point $::env(SPARE_BAND_CLUSTERS) {
  lassign [split $point ,] x y
  lappend clusters [list [format c%02d $index] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expand_mix $::env(SPARE_CLUSTER_MIX) $::env(SPARE_CLUSTER_FLAVOUR)]]
  incr index
}
foreach cell $::env(SPARE_GATE_CELLS) {
  lassign [split $cell ,] column row
  lappend clusters [list [format g%02d [expr {$row * ($::env(SPARE_COLUMNS) - 1) + $column}]] \
    [expr {$lattice_x_min + $inset + ($column + 0.5) * $pitch_x}] [expr {$rows_y_min + $inset + ($row + 0.5) * $pitch_y}] \
    [expand_mix $::env(SPARE_GATE_MIX) $::env(SPARE_GATE_FLAVOUR)]]
}

# TIES
# Inputs of NAND and AND gates go to tie-high cells, all others to tie-low cells, at most SPARE_TIE_LOADS a tie.
proc tie_groups {masters flavour} {
  set high {}
  set low {}
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[regexp {^N?AND} $master_name]} {
        lappend high [list $master_name [$mterm getName]]
      } else {
        lappend low [list $master_name [$mterm getName]]
      }
    }
  }
  set ties {}
  foreach {cell pins} [list TIEHIx1_ASAP7_75t_$flavour $high TIELOx1_ASAP7_75t_$flavour $low] {
    set count [expr {([llength $pins] + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $pins] / $count}]
      set last [expr {($index + 1) * [llength $pins] / $count - 1}]
      lappend ties [list $cell [lrange $pins $first $last]]
    }
  }
  return $ties
}

# PACKING
# A cluster spans SPARE_CLUSTER_ROWS rows. Its cells go widest first into the row that is least full, with one free
# site between neighbours and at both ends of each row, so that every padded cell keeps its site on each side.
proc pack {masters} {
  global site_width
  set widths [lrepeat $::env(SPARE_CLUSTER_ROWS) $site_width]
  set lines [lrepeat $::env(SPARE_CLUSTER_ROWS) {}]
  set order [lsort -integer -decreasing -index 1 [lmap master_name $masters {
    list $master_name [[[ord::get_db] findMaster $master_name] getWidth]
  }]]
  foreach entry $order {
    set line 0
    for {set index 1} {$index < [llength $widths]} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $line]} {
        set line $index
      }
    }
    set slots [lindex $lines $line]
    lappend slots [list [lindex $entry 0] [lindex $widths $line]]
    lset lines $line $slots
    lset widths $line [expr {[lindex $widths $line] + [lindex $entry 1] + $site_width}]
  }
  return [list [tcl::mathfunc::max {*}$widths] $lines]
}

# SITES
# The cluster's rows are the ones nearest its lattice point. Along them it takes the nearest span of sites that no
# fixed cell or blockage touches, searched outwards from the point a site at a time.
proc obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

proc span_free {boxes x_min y_min x_max y_max} {
  foreach box $boxes {
    if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
      return 0
    }
  }
  return 1
}

proc find_sites {x y width boxes} {
  global rows site_width row_height rows_x_min rows_x_max
  set span $::env(SPARE_CLUSTER_ROWS)
  set first [expr {int(round(($y - [[[lindex $rows 0] getBBox] yMin]) / double($row_height) - $span / 2.0))}]
  set first [expr {max(0, min([llength $rows] - $span, $first))}]
  set y_min [[[lindex $rows $first] getBBox] yMin]
  set y_max [[[lindex $rows [expr {$first + $span - 1}]] getBBox] yMax]
  set start [expr {$rows_x_min + int(round(($x - $width / 2.0 - $rows_x_min) / $site_width)) * $site_width}]
  for {set step 0} {$step < 2000} {incr step} {
    set x_min [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    if {$x_min < $rows_x_min || $x_min + $width > $rows_x_max} continue
    if {[span_free $boxes $x_min $y_min [expr {$x_min + $width}] $y_max]} {
      return [list $x_min $first]
    }
  }
  error "no free span of [expr {$width / double($site_width)}] sites near ($x, $y)"
}

# PLACING AND WIRING
# Cells, ties and tie nets are fixed and marked dont_touch as soon as they are wired, so that no repair merges,
# splits, resizes or removes them. Hard blockages over the cluster's free sites keep other cells off them.
set record [open $::env(REPORTS)/spares.tsv w]
puts $record "cluster\tinstance\tmaster\tx_um\ty_um"
set boxes [obstacles]
set placed 0
foreach cluster $clusters {
  lassign $cluster name x y masters
  set flavour [lindex [split [lindex $masters 0] _] end]
  set ties [tie_groups $masters $flavour]
  lassign [pack [concat $masters [lmap tie $ties { lindex $tie 0 }]]] width lines
  lassign [find_sites $x $y $width $boxes] x_min first

  set instances {}
  set members {}
  set counts {}
  set line_index 0
  foreach line $lines {
    set row [lindex $rows [expr {$first + $line_index}]]
    foreach slot $line {
      lassign $slot master_name offset
      set kind [kind $master_name]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set separator [expr {[string is digit [string index $kind end]] ? "_" : ""}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${name}_$kind$separator$index]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x_min + $offset}] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend boxes [$inst getBBox]
      dict lappend instances $master_name $inst
      lappend members $inst
      incr placed
    }
    incr line_index
  }

  foreach tie $ties {
    lassign $tie tie_master pins
    set tie_inst [lindex [dict get $instances $tie_master] 0]
    dict set instances $tie_master [lrange [dict get $instances $tie_master] 1 end]
    set net [odb::dbNet_create $block "[$tie_inst getName]_net"]
    [lindex [lmap iterm [$tie_inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    foreach pin $pins {
      lassign $pin master_name pin_name
      set load [lindex [dict get $instances $master_name] 0]
      [$load findITerm $pin_name] connect $net
      set full [llength [lmap iterm [$load getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" ? $iterm : [continue]}
      }]]
      if {$full == 0} {
        dict set instances $master_name [concat [lrange [dict get $instances $master_name] 1 end] [list $load]]
      }
    }
    $net setDoNotTouch 1
  }
  foreach inst $members {
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f" $name [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # The free sites of the cluster get blockages of their own, since a fixed cell under a blockage is illegal.
  set line_index 0
  foreach line $lines {
    set row_box [[lindex $rows [expr {$first + $line_index}]] getBBox]
    set x $x_min
    foreach slot [concat $line [list [list "" $width]]] {
      lassign $slot master_name offset
      if {$x_min + $offset > $x} {
        set blockage [odb::dbBlockage_create $block $x [$row_box yMin] [expr {$x_min + $offset}] [$row_box yMax]]
        lappend boxes [$blockage getBBox]
      }
      if {$master_name ne ""} {
        set x [expr {$x_min + $offset + [[[ord::get_db] findMaster $master_name] getWidth]}]
      }
    }
    incr line_index
  }
}
close $record
global_connect
puts "spare cells placed: $placed in [llength $clusters] clusters"

# REPORTS
set chains_open 1
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
