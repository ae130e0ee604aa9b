source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# CLOCK BRANCHES
# A flip-flop's leaf is the net at its clock pin, and its branch the first clock gate above that leaf, or the port
# where no gate stands between.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_branch {net} {
  for {set level 0} {$level < 100} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver findITerm CLK]
    if {$gate ne "NULL" && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      lassign [clock_branch [$gate getNet]] port
      return [list $port [$driver getName]]
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
  # Unused spares join no chain, since their clock pins are tied until a metal-only change wires them in.
  if {[unused_spare $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set branch [clock_branch $leaf]
  if {$branch eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign $branch port gate
  dict lappend flops $port [list $inst $gate [$leaf getName] {*}[center $inst]]
}

# HOPS
# Each hop's hold slack at the scan input, at SS and FF, before any repair, with the derates, the uncertainty and
# common-path pessimism removal of the constraints, by the clock path that the two flip-flops share.
proc report_hops {chains name} {
  set hop_class {}
  set hop_pins {}
  dict for {chain entry} $chains {
    lassign $entry domain members
    for {set index 1} {$index < [llength $members]} {incr index} {
      set launch [lindex $members [expr {$index - 1}]]
      set capture [lindex $members $index]
      set launch_leaf [[$launch findITerm CLK] getNet]
      set capture_leaf [[$capture findITerm CLK] getNet]
      if {$launch_leaf eq $capture_leaf} {
        set class "same leaf"
      } elseif {[lindex [clock_branch $launch_leaf] 1] eq [lindex [clock_branch $capture_leaf] 1]} {
        set class "same branch"
      } else {
        set class "across branches"
      }
      set pin [get_full_name [get_pins "[$capture getName]/SI"]]
      dict set hop_class $pin [list $class [$launch getName]]
      lappend hop_pins $pin
    }
  }
  set slacks {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -to [get_pins $hop_pins] -path_delay min -corner $corner \
      -group_path_count [llength $hop_pins] -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      dict set slacks $pin $corner [get_property $path slack]
    }
  }
  set hops [open $::env(REPORTS)/$name.tsv w]
  puts $hops "capture\tlaunch\tclass\thold_ss_ps\thold_ff_ps"
  set summary {}
  foreach pin $hop_pins {
    lassign [dict get $hop_class $pin] class launch
    set ss [dict get $slacks $pin ss]
    set ff [dict get $slacks $pin ff]
    puts $hops [format "%s\t%s\t%s\t%.1f\t%.1f" $pin $launch $class $ss $ff]
    dict lappend summary $class [expr {min($ss, $ff)}]
  }
  close $hops
  set table [open $::env(REPORTS)/$name.txt w]
  puts $table [format "%-16s %6s %10s %10s %12s" class hops worst_ps mean_ps "under ${::env(ECO_HOLD_MARGIN)} ps"]
  dict for {class values} $summary {
    set under [llength [lmap value $values { expr {$value < $::env(ECO_HOLD_MARGIN) ? $value : [continue]} }]]
    puts $table [format "%-16s %6d %10.1f %10.1f %12d" $class [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $under]
  }
  close $table
  set table [open $::env(REPORTS)/$name.txt]
  puts [read $table]
  close $table
}

# OLD CHAINS
# The chains as stitched after global placement, read back from their record, for comparison.
set old_chains {}
set old_record [open $::env(REPORTS)/scan_chains.tsv]
gets $old_record
while {[gets $old_record line] >= 0} {
  lassign [split $line \t] chain position name domain
  dict lappend old_members $chain [list $position [$block findInst $name]]
}
close $old_record
dict for {chain members} $old_members {
  dict set old_chains $chain [list "" [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]]
}
estimate_parasitics -placement
report_hops $old_chains scan_hops_placement

# ORDER
# Each domain runs branch by branch, each branch leaf by leaf, and each leaf from one flip-flop to the nearest next,
# so that a hop shares as much clock path as it can. Groups follow each other by the same rule, from where the last
# one ended.
proc nearest_order {items start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return [list $order $x $y]
}

proc mean_place {members} {
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 4 }]] / $count}]
  list $x $y
}

proc domain_order {members start_x start_y} {
  set branches {}
  foreach member $members {
    dict lappend branches [lindex $member 1] $member
  }
  set branch_items [lmap {name group} $branches { list $name {*}[mean_place $group] }]
  lassign [nearest_order $branch_items $start_x $start_y] branch_order x y
  set x $start_x
  set y $start_y
  set order {}
  foreach name $branch_order {
    set leaves {}
    foreach member [dict get $branches $name] {
      dict lappend leaves [lindex $member 2] $member
    }
    set leaf_items [lmap {leaf group} $leaves { list $leaf {*}[mean_place $group] }]
    lassign [nearest_order $leaf_items $x $y] leaf_order
    foreach leaf $leaf_order {
      set items [lmap member [dict get $leaves $leaf] { list [lindex $member 0] [lindex $member 3] [lindex $member 4] }]
      lassign [nearest_order $items $x $y] leaf_flops x y
      lappend order {*}$leaf_flops
    }
  }
  return $order
}

# CHAIN PORTS
# Chains keep their ports, their domains and their count. The order of a domain is cut into chains of equal length,
# which take that domain's ports in their order along the edge that holds them: from the south up on the west edge,
# and from the west on the north edge, where all ports stand at one height. The walk starts at the first port. A
# chain never ends on a synchronizer's first stage.
set ports [dict create ring_clk $::env(RING_SCAN_CHAINS) clk {}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain ni $::env(RING_SCAN_CHAINS)} {
    dict lappend ports clk $chain
  }
}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $ports]]} {
  error "clock domains [dict keys $flops] do not match the scan plan's [dict keys $ports]"
}
proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

set chains {}
dict for {domain members} $flops {
  set along [expr {$::env(OUTLINE) eq "tall" ? 1 : 2}]
  set chain_ports [lsort -integer -index $along [lmap chain [dict get $ports $domain] {
    list $chain {*}[port_place "scan_in\[$chain\]"]
  }]]
  set count [llength $chain_ports]
  if {[llength $members] > $count * $::env(SCAN_MAX_LENGTH)} {
    error "[llength $members] flip-flops on $domain need more than its $count chains"
  }
  lassign [lindex $chain_ports 0] first_chain start_x start_y
  set order [domain_order $members $start_x $start_y]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $order] / $count}]
    set last [expr {($index + 1) * [llength $order] / $count - 1}]
    set members [lrange $order $first $last]
    set end [expr {[llength $members] - 1}]
    for {set tail $end} {$tail > 0 && [string match *stage1* [[lindex $members $tail] getName]]} {incr tail -1} {}
    if {$tail != $end} {
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    }
    dict set chains [lindex $chain_ports $index 0] [list $domain $members]
  }
}

# UNSTITCHING
# Every scan input leaves its net. The buffers that placement repair put on the old hops then drive nothing and go,
# while the port buffers of the scan inputs and outputs stay, as the heads and tails of the new chains.
proc port_buffer_output {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc port_buffer_input {port} {
  set driver [net_driver [$port getNet]]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    return [$driver findITerm A]
  }
  return ""
}

set heads {}
set tails {}
set port_buffers {}
dict for {chain entry} $chains {
  set head [port_buffer_output [$block findBTerm "scan_in\[$chain\]"]]
  dict set heads $chain $head
  lappend port_buffers [[net_driver $head] getName]
  dict set tails $chain [port_buffer_input [$block findBTerm "scan_out\[$chain\]"]]
  if {[dict get $tails $chain] eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
}
dict for {domain members} $flops {
  foreach member $members {
    [[lindex $member 0] findITerm SI] disconnect
  }
}
dict for {chain tail} $tails {
  $tail disconnect
}
set removed 0
for {set pass 0} {$pass < 20} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getName] in $port_buffers} continue
    # Unused spare buffers and inverters drive nothing by design and stay.
    if {[unused_spare $inst]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "buffers of the old hops removed: $removed"

# STITCHING
# SDFH has only QN, so each stage inverts, as before.
set record [open $::env(REPORTS)/scan_chains_cts.tsv w]
puts $record "chain\tposition\tinstance\tdomain"
dict for {chain entry} $chains {
  lassign $entry domain members
  set previous [dict get $heads $chain]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $record "$chain\t$position\t[$inst getName]\t$domain"
    incr position
  }
  [dict get $tails $chain] connect $previous
  puts [format "chain %2d  %-8s %4d flip-flops" $chain $domain [llength $members]]
}
close $record

# HOPS
# A hop that misses the post-route margin by up to LOCKUP_MISS is left to the hold repair. A hop that misses by more
# would need a lockup latch on the launching flip-flop's leaf, which this stage does not insert, so it stops there.
estimate_parasitics -placement
report_hops $chains scan_hops
set latch_hops {}
set hop_table [open $::env(REPORTS)/scan_hops.tsv]
gets $hop_table
while {[gets $hop_table line] >= 0} {
  lassign [split $line \t] capture launch class ss ff
  if {min($ss, $ff) < $::env(ECO_HOLD_MARGIN) - $::env(LOCKUP_MISS)} {
    lappend latch_hops "$launch to $capture ($class, [format %.1f [expr {min($ss, $ff)}]] ps)"
  }
}
close $hop_table
if {[llength $latch_hops]} {
  error "[llength $latch_hops] hops miss hold by more than $::env(LOCKUP_MISS) ps and need a lockup latch: [lrange $latch_hops 0 4]"
}
puts "hops that need a lockup latch: 0"

# REPORTS
report_stage_timing scan_order
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
