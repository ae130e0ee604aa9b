source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report [open $::env(ECO_REPORT) w]

# QUERIES
# Registers are found by their RTL name, which synthesis extends with the kind of flip-flop after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# The output of an inverter that the net drives, or of a spare inverter where each existing one drives a held net.
proc inverted {net role anchor} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A"
        && ![dict exists $::high_nets [[pin_net $inst Y] getName]]} {
      return [pin_net $inst Y]
    }
  }
  set inverter [take $role INVx1_ASAP7_75t_R $anchor]
  set out [new_net eco_$role]
  join_pin $inverter A $net
  join_pin $inverter Y $out
  return $out
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc microns {dbu} {
  format %.1f [expr {$dbu / 1000.0}]
}

# HELD NETS
# Nets whose release 1.3 wiring reaches V4 or above may only gain a branch, so the edit takes no pin off one and
# joins new pins to another net of the same signal where it can.
set high_nets [dict create]
set high [open $::env(ECO_HIGH_NETS)]
while {[gets $high line] >= 0} {
  dict set high_nets $line 1
}
close $high

# SPARES
set free [dict create]
foreach inst [unused_spares $block] {
  dict lappend free [master_of $inst] $inst
}
set used {}

# Each new cell takes the unused spare of its type nearest to the cell that it runs beside, or to a point.
proc take {role master anchor {point ""}} {
  if {$point eq ""} {
    set point [center $anchor]
  }
  lassign $point x y
  set best ""
  foreach inst [dict get $::free $master] {
    lassign [center $inst] ix iy
    set length [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no unused $master left for $role"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  $best setDoNotTouch 0
  lappend ::used [list $role $best $anchor [distance $best $anchor]]
  return $best
}

# CONNECTIONS
# Every net whose pins change is recorded: one that only gains pins keeps its wiring and gains a branch, one that
# loses a pin is routed anew, and so is a new net.
set gained [dict create]
set lost [dict create]
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $name
  return $net
}

# Spares, their tie nets and the start's cells are dont_touch, which is lifted for the edit and set again after it.
set untouched {}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach item [list $inst $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend ::untouched $item
    }
  }
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

# CLOCK SOURCES
# A clock net leads up through buffers to a port, or to the clock gate of its branch.
proc clock_source {net} {
  for {set level 0} {$level < 100} {incr level} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set inst [[driver_of $net] getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return "gate [$inst getName]"
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock net [$net getName] leads to no source"
}

# A register that takes a port through buffers and inverters, or drives one, has its port budget counted from the
# clock's arrival at its own leaf, which a new sink would delay.
proc port_register {inst} {
  foreach pin {D QN} {
    set nets [list [[$inst findITerm $pin] getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          return 1
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {$cell eq $inst || [llength [$cell getITerms]] > 4} continue
          set master [master_of $cell]
          if {![string match BUF* $master] && ![string match INV* $master]} continue
          set other [$cell findITerm [expr {$pin eq "D" ? "A" : "Y"}]]
          if {$iterm ne $other} {
            lappend next [$other getNet]
          }
        }
      }
      set nets $next
    }
  }
  return 0
}

# CLOCK LEAVES
# Every leaf of registers alone, by its source; a leaf that clocks a port register takes no new sink.
set leaves [dict create]
set port_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [unused_spare $inst]} continue
  set leaf [pin_net $inst CLK]
  if {[port_register $inst]} {
    dict set port_leaves [$leaf getName] 1
  }
  dict set leaves [$leaf getName] 1
}
set leaf_source [dict create]
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm SI] eq "NULL"} {
      set registers_only 0
    }
  }
  if {$registers_only && ![dict exists $port_leaves $name]} {
    dict lappend leaf_source [clock_source $net] $net
  }
}
puts $report "register leaves: [dict size $leaves], of which [dict size $port_leaves] clock port registers and take no new sink"

# FLIP-FLOPS
# A new flip-flop takes the nearest unused spare whose clock, on the leaf of the same source whose buffer is nearest
# that spare, arrives within the leaf's spread of the other sinks on placement estimates. The bank copies choose
# first, since the leaves behind their gates have the narrowest spreads.
proc leaf_spread {leaf flop} {
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop || [$iterm getInst] in $::new_sinks} continue
    lappend others [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]
}

proc nearest_leaf {source flop} {
  set ranked [lsort -real -index 0 [lmap net [dict get $::leaf_source $source] {
    list [distance [[driver_of $net] getInst] $flop] $net
  }]]
  return [lindex $ranked 0]
}

proc take_flop {role anchor} {
  set source [clock_source [pin_net $anchor CLK]]
  if {![dict exists $::leaf_source $source]} {
    error "no register leaf hangs on $source, the clock of $role"
  }
  set ranked [lsort -real -index 0 [lmap inst [dict get $::free SDFHx1_ASAP7_75t_R] {
    list [distance $inst $anchor] $inst
  }]]
  foreach candidate $ranked {
    lassign $candidate length flop
    lassign [nearest_leaf $source $flop] buffer_distance leaf
    set tie [pin_net $flop CLK]
    $tie setDoNotTouch 0
    $flop setDoNotTouch 0
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    lassign [leaf_spread $leaf $flop] low high
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $tie
    $tie setDoNotTouch 1
    $flop setDoNotTouch 1
    if {$arrival >= $low && $arrival <= $high} {
      set inst [take $role SDFHx1_ASAP7_75t_R $anchor [center $flop]]
      lappend ::new_sinks $inst
      join_pin $inst CLK $leaf
      return $inst
    }
    puts $::report [format "%-22s passes over %s: its clock on %s would arrive at %.1f ps, outside %.1f to %.1f ps" \
      $role [$flop getName] [$leaf getName] $arrival $low $high]
  }
  error "no unused spare flip-flop can take $role within a leaf's spread"
}

set new_sinks {}
foreach {role anchor} {
  bank0_copy_long u_ctrl.g_bank[0].copy[0]
  bank1_copy_long u_ctrl.g_bank[1].copy[0]
  push_long u_report.push_error
  frame_long u_ingest.frame_error
  stage3_long u_ingest.stage3_error
  stage2_long u_ingest.stage2_error
  stage1_long u_ingest.stage1_error
} {
  dict set flop_of $role [take_flop $role [register $anchor]]
}

# LONG FRAME: INGEST STAGES
# The spare flip-flops hold the RTL's value, so each takes the true polarity at D from an inverter where the stage
# before gives only QN.
set tap_last [inverted [pin_net [register u_ingest.tap_index\[9\]] QN] tap_index_inverter [register u_ingest.tap_index\[9\]]]
set stage1 [dict get $flop_of stage1_long]
join_pin $stage1 D $tap_last
set stage1_n [new_net eco_stage1_long_n]
join_pin $stage1 QN $stage1_n

set invert1 [take stage1_long_inverter INVx1_ASAP7_75t_R [register u_ingest.stage2_error]]
set stage1_true [new_net eco_stage1_long]
join_pin $invert1 A $stage1_n
join_pin $invert1 Y $stage1_true
set stage2 [dict get $flop_of stage2_long]
join_pin $stage2 D $stage1_true
set stage2_n [new_net eco_stage2_long_n]
join_pin $stage2 QN $stage2_n

set invert2 [take stage2_long_inverter INVx1_ASAP7_75t_R [register u_ingest.stage3_error]]
set stage2_true [new_net eco_stage2_long]
join_pin $invert2 A $stage2_n
join_pin $invert2 Y $stage2_true
set stage3 [dict get $flop_of stage3_long]
join_pin $stage3 D $stage2_true
set stage3_n [new_net eco_stage3_long_n]
join_pin $stage3 QN $stage3_n

# LONG FRAME: FRAME REGISTER
# frame_long takes stage3_long while stage3_end is high: D = OAI21(end, frame_long_n, end_n | stage3_long_n).
set frame_error [register u_ingest.frame_error]
set end_n [pin_net [register u_ingest.stage3_end] QN]
set end [inverted $end_n stage3_end_inverter [register u_ingest.stage3_end]]
set frame [dict get $flop_of frame_long]
set frame_n [new_net eco_frame_long_n]
join_pin $frame QN $frame_n
set frame_or [take frame_long_load OR2x2_ASAP7_75t_R $frame_error]
set frame_term [new_net eco_frame_long_term]
join_pin $frame_or A $end_n
join_pin $frame_or B $stage3_n
join_pin $frame_or Y $frame_term
set frame_mux [take frame_long_mux OAI21x1_ASAP7_75t_R $frame_error]
set frame_next [new_net eco_frame_long_next]
join_pin $frame_mux A1 $end
join_pin $frame_mux A2 $frame_n
join_pin $frame_mux B $frame_term
join_pin $frame_mux Y $frame_next
join_pin $frame D $frame_next

# LONG FRAME: BANK COPIES
set copy_anchor [register u_ctrl.g_bank\[0\].copy\[0\]]
set invert_frame [take frame_long_inverter INVx1_ASAP7_75t_R $copy_anchor]
set frame_true [new_net eco_frame_long]
join_pin $invert_frame A $frame_n
join_pin $invert_frame Y $frame_true
set copies {}
foreach bank {0 1} {
  set copy [dict get $flop_of bank${bank}_copy_long]
  join_pin $copy D $frame_true
  set copy_n [new_net eco_bank${bank}_copy_long_n]
  join_pin $copy QN $copy_n
  lappend copies $copy
}

# proc_long_n = proc_bank ? copy_long_n[1] : copy_long_n[0]. next_bank drives proc_bank, and an inverter of its QN
# gives the true select.
set bank_n [pin_net [register u_ctrl.next_bank] QN]
set bank [inverted $bank_n proc_bank_inverter $copy_anchor]
set bank_mux [take proc_long_mux AO22x1_ASAP7_75t_R $copy_anchor]
set proc_n [new_net eco_proc_long_n]
join_pin $bank_mux A1 $bank
join_pin $bank_mux A2 [pin_net [lindex $copies 1] QN]
join_pin $bank_mux B1 $bank_n
join_pin $bank_mux B2 [pin_net [lindex $copies 0] QN]
join_pin $bank_mux Y $proc_n

# LONG FRAME: PUSH REGISTER
# push_long takes proc_long while error_push is high: D = AOI21(error_push_n, push_long_n, NOR2(error_push_n,
# proc_long)).
set push_error [register u_report.push_error]
set push_anchor [register u_ctrl.error_push]
set error_push_n [pin_net $push_anchor QN]
set invert_proc [take proc_long_inverter INVx1_ASAP7_75t_R $push_anchor]
set proc_true [new_net eco_proc_long]
join_pin $invert_proc A $proc_n
join_pin $invert_proc Y $proc_true
set push [dict get $flop_of push_long]
set push_n [new_net eco_push_long_n]
join_pin $push QN $push_n
set push_nor [take push_long_load NOR2x1_ASAP7_75t_R $push_anchor]
set push_term [new_net eco_push_long_term]
join_pin $push_nor A $error_push_n
join_pin $push_nor B $proc_true
join_pin $push_nor Y $push_term
set push_mux [take push_long_mux AOI21x1_ASAP7_75t_R $push_anchor]
set push_next [new_net eco_push_long_next]
join_pin $push_mux A1 $error_push_n
join_pin $push_mux A2 $push_n
join_pin $push_mux B $push_term
join_pin $push_mux Y $push_next
join_pin $push D $push_next

# LONG FRAME: REPORT WORD
# Bit 0 of the word gains push_error & push_long, which is 0 in every word but a frame error's. The FIFO rows lie
# far from the push register, so the term crosses on spare buffers.
set word_rows {}
set word [pin_net [register u_report.g_row\[0\].row_word\[0\]] D]
foreach iterm [$word getITerms] {
  if {[$iterm isInputSignal]} {
    lappend word_rows [$iterm getInst]
  }
}
set word_nor [take word_long NOR2x1_ASAP7_75t_R $push_error]
set word_term [new_net eco_word_long]
join_pin $word_nor A [pin_net $push_error QN]
join_pin $word_nor B $push_n
join_pin $word_nor Y $word_term

set row_anchor [register u_report.g_row\[0\].row_word\[0\]]
set hops [expr {max(0, int(ceil([distance $word_nor $row_anchor] / (1000.0 * $::env(ECO_HOP_LENGTH)))) - 1)}]
lassign [center $word_nor] start_x start_y
lassign [center $row_anchor] end_x end_y
for {set hop 1} {$hop <= $hops} {incr hop} {
  set fraction [expr {double($hop) / ($hops + 1)}]
  set x [expr {round($start_x + $fraction * ($end_x - $start_x))}]
  set y [expr {round($start_y + $fraction * ($end_y - $start_y))}]
  set repeater [take word_long_repeater$hop BUFx2_ASAP7_75t_R $row_anchor [list $x $y]]
  set next [new_net eco_word_long_hop$hop]
  join_pin $repeater A $word_term
  join_pin $repeater Y $next
  set word_term $next
}
set word_or [take word_bit0 OR2x2_ASAP7_75t_R $row_anchor]
set word_new [new_net eco_word_bit0]
join_pin $word_or A $word
join_pin $word_or B $word_term
join_pin $word_or Y $word_new
foreach row $word_rows {
  join_pin $row D $word_new
}

# REVISION
# ring_out_data[0] gains read_select & (access_address == 0x06), which reads the metal revision 1 at 0x06. The read
# select is the true input of the multiplexer in front of that register's D, behind one inverter.
set ring_out [register u_ring_node.ring_out_data\[0\]]
set ring_d [pin_net $ring_out D]
set ring_invert [[driver_of $ring_d] getInst]
set ring_mux [[driver_of [pin_net $ring_invert A]] getInst]
if {![string match INV* [master_of $ring_invert]] || ![string match AO32* [master_of $ring_mux]]} {
  error "ring_out_data\[0\] is not fed by an inverter and an AO32 multiplexer"
}
set read_select [pin_net $ring_mux A1]
set address_n {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address_n [pin_net [register u_ring_node.access_address\[$bit\]] QN]
}
set ring_anchor [register u_ring_node.access_address\[2\]]
proc ring_gate {role master pins} {
  set gate [take $role $master $::ring_anchor]
  set out [new_net eco_$role]
  foreach {pin net} $pins {
    join_pin $gate $pin $net
  }
  join_pin $gate Y $out
  return $out
}
set high_clear [ring_gate revision_high NAND3x1_ASAP7_75t_R \
  [list A [lindex $address_n 7] B [lindex $address_n 6] C [lindex $address_n 5]]]
set middle_clear [ring_gate revision_middle NAND2x1_ASAP7_75t_R [list A [lindex $address_n 4] B [lindex $address_n 3]]]
set low_set [ring_gate revision_low NOR2x1_ASAP7_75t_R [list A [lindex $address_n 2] B [lindex $address_n 1]]]
set select [ring_gate revision_select NAND2x1_ASAP7_75t_R [list A $low_set B $read_select]]
set decode [ring_gate revision_decode NOR3x1_ASAP7_75t_R [list A $high_clear B $middle_clear C $select]]
set hit [ring_gate revision_hit AND2x2_ASAP7_75t_R [list A $decode B [lindex $address_n 0]]]
set revision [take revision_bit0 OR2x2_ASAP7_75t_R $ring_out]
set ring_next [new_net eco_ring_out_bit0]
join_pin $revision A $ring_d
join_pin $revision B $hit
join_pin $revision Y $ring_next
join_pin $ring_out D $ring_next

# SCAN RECORD
set chains [dict create]
set record [open $::env(ECO_CHAINS_IN)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name domain
  dict lappend chains $chain [list $name $domain]
}
close $record
proc chain_of {name} {
  dict for {chain members} $::chains {
    set index [lsearch -exact -index 0 $members $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  return ""
}

# CLOCK AND SCAN OF EACH NEW FLIP-FLOP
# The leaf is the one of the same source whose buffer is nearest the spare. The spare is stitched next to the
# flip-flop of that leaf nearest to it, whose output net keeps to M1 to M4, and takes that flip-flop's scan enable.
set new_flops [lmap entry $used {
  expr {[string match SDFH* [master_of [lindex $entry 1]]] ? $entry : [continue]}
}]
# The scan enable is the neighbour's, or that of the register nearest the spare whose enable net is not held.
proc scan_enable {flop neighbour} {
  set net [pin_net $neighbour SE]
  if {![dict exists $::high_nets [$net getName]]} {
    return $net
  }
  set best ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SE] eq "NULL" || $inst eq $flop || [unused_spare $inst]} continue
    set candidate [[$inst findITerm SE] getNet]
    if {$candidate eq "NULL" || [dict exists $::high_nets [$candidate getName]] || [tie_net $candidate]} continue
    if {$best eq "" || [distance $inst $flop] < [distance $best $flop]} {
      set best $inst
    }
  }
  return [pin_net $best SE]
}

foreach entry $new_flops {
  lassign $entry role flop anchor
  set leaf [pin_net $flop CLK]
  set buffer_distance [distance [[driver_of $leaf] getInst] $flop]

  set neighbour ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $flop || [chain_of [$inst getName]] eq ""} continue
    lassign [chain_of [$inst getName]] chain index
    set members [dict get $chains $chain]
    # The stitch goes in behind the neighbour, or ahead of it where it ends its chain.
    set behind [expr {$index + 1 < [llength $members]}]
    set feeder [expr {$behind ? $inst : [$block findInst [lindex $members [expr {$index - 1}] 0]]}]
    if {[dict exists $high_nets [[pin_net $feeder QN] getName]]} continue
    if {$neighbour eq "" || [distance $inst $flop] < [distance $neighbour $flop]} {
      set neighbour $inst
      set stitch [list $chain [expr {$behind ? $index + 1 : $index}] $feeder]
    }
  }
  if {$neighbour eq ""} {
    error "no flip-flop on leaf [$leaf getName] can take $role into its chain"
  }
  lassign $stitch chain position feeder
  set members [dict get $chains $chain]
  set follower [$block findInst [lindex $members $position 0]]
  join_pin $flop SI [pin_net $feeder QN]
  join_pin $follower SI [pin_net $flop QN]
  join_pin $flop SE [scan_enable $flop $neighbour]
  dict set chains $chain [linsert $members $position [list [$flop getName] [lindex $members 0 1]]]
  lappend stitches [list $role $flop $leaf $buffer_distance $neighbour $chain $position]
}

# ARRIVAL ESTIMATES
# With every new sink on its leaf, each arrival on placement estimates must lie within that leaf's spread of the
# sinks that it had in release 1.3, since no cell can be added to mend skew.
estimate_parasitics -placement
set late {}
foreach entry $stitches {
  lassign $entry role flop leaf buffer_distance neighbour chain position
  set own [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  lassign [leaf_spread $leaf $flop] low high
  set verdict [expr {$own >= $low && $own <= $high ? "within" : "OUTSIDE"}]
  if {$verdict ne "within"} {
    lappend late $role
  }
  puts $report [format "%-22s leaf %-26s buffer %5s um  arrival %6.1f ps, leaf %6.1f to %6.1f ps  %s; chain %d position %d behind %s" \
    $role [$leaf getName] [microns $buffer_distance] $own $low $high $verdict $chain $position [$neighbour getName]]
}
if {[llength $late]} {
  error "new sinks outside their leaf's spread: $late"
}

# CHAIN RECORD
set out [open $::env(ECO_CHAINS_OUT) w]
puts $out "chain\tposition\tinstance\tdomain"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    lassign $member name domain
    puts $out "$chain\t$position\t$name\t$domain"
    incr position
  }
  if {$position > $::env(SCAN_MAX_LENGTH)} {
    error "chain $chain has $position stages, over $::env(SCAN_MAX_LENGTH)"
  }
}
close $out

# SPARES USED
set list [open $::env(ECO_SPARES) w]
foreach entry $used {
  puts $list [[lindex $entry 1] getName]
}
close $list
puts $report "\nspares used:"
foreach entry $used {
  lassign $entry role inst anchor length
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $report [format "%-22s %-22s %-20s %5s um from %s: %s" $role [$inst getName] [master_of $inst] \
    [microns $length] [string map {\\ {}} [$anchor getName]] [join $pins " "]]
}

# CHANGED NETS
# A net whose release 1.3 wiring reaches V4 or above and that only gains pins keeps its wiring and is routed as a
# branch. Every other changed net, and every new one, is routed anew on M1 to M4.
set changed [open $::env(ECO_NETS) w]
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
  set net [$block findNet $name]
  set mode [expr {[dict exists $high_nets $name] && ![dict exists $lost $name] && $name ni $new_nets ? "branch" : "route"}]
  if {$mode eq "route" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed "$name\t$mode"
}
close $changed
close $report

foreach item [lsort -unique $untouched] {
  $item setDoNotTouch 1
}
foreach entry $used {
  [lindex $entry 1] setDoNotTouch 1
}

write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
