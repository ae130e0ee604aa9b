source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs are clocked early by a set offset, which the tree builder has no setting for, so their clock pins come
# off for the tree and get a leaf each after it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# CLOCK TREES
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_LIMITS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SMALL CLOCKS
# A clock net that drives registers straight from its port or from a clock gate, as the builder may leave a clock of
# ten registers or fewer, gets a buffer of its own, so every register sits behind a tree.
lassign [clock_network $block {clk ring_clk}] trunk leaves
set small 0
foreach net $leaves {
  set driver [$net getFirstDriverTerm]
  if {[llength [$net getBTerms]] || [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) -buffer_name clock_small -net_name clock_small
    incr small
  }
}
puts "clock nets buffered behind a port or gate: $small"

# SRAM CLOCK LEAVES
# Each SRAM gets a leaf buffer at its channel mouth, fed from a net of the free tree near it, so that its clock pin
# comes SRAM_CLOCK_OFFSET before the registers' mean at the slow corner. A leaf that comes late is tried one level
# higher up at a time, about 40 ps earlier each, and keeps the level nearest the target. The early clock meets the SRAMs' 50 ps input hold at the fast corner with few hold buffers, and their
# read data has the slack to give.
lassign [clock_network $block clk 0] trunk leaves
set register_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_OFFSET)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set strip_bottom [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set leaf_master [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)]

proc driver_pin {net} {
  set driver [$net getFirstDriverTerm]
  get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

set sram_leaves {}
set fed {}
foreach entry $srams {
  lassign $entry sram old_net
  regexp {u_sram_b(\d)_a(\d)} [$sram getName] -> bank antenna
  set box [$sram getBBox]
  set channel_x [expr {$bank == 0 ? [$box xMax] : [$box xMin]}]
  set mouth_x [expr {$channel_x + ($bank == 0 ? 1 : -1) * 2 * $dbu}]
  set mouth_y [expr {$strip_bottom - $row_height}]
  set best ""
  foreach net $trunk {
    if {[llength [$net getBTerms]]} continue
    set driver_box [[[$net getFirstDriverTerm] getInst] getBBox]
    set distance [expr {(abs([$driver_box xMin] - $mouth_x) + abs([$driver_box yMin] - $mouth_y)) / double($dbu)}]
    set arrival [get_property [driver_pin $net] arrival_max_rise]
    set cost [expr {abs($arrival + $::env(SRAM_LEAF_DELAY) - $target) + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  set name "[$sram getName]_clock_leaf"
  set leaf [odb::dbInst_create $block $leaf_master $name]
  $leaf setLocation [expr {$mouth_x - ($bank == 0 ? 0 : [$leaf_master getWidth])}] $mouth_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [lindex $best 1]
  [$leaf findITerm Y] connect $leaf_net
  [$sram findITerm clk] connect $leaf_net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend sram_leaves $leaf_net
  dict set fed $sram $leaf
}
global_connect
apply_padding
detailed_placement

set report [open $::env(REPORTS)/cts_sram_clock.txt w]
puts $report [format "registers' mean at the slow corner %.1f ps, SRAM target %.1f ps" $register_mean $target]
dict for {sram leaf} $fed {
  set input [$leaf findITerm A]
  set tried {}
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]
    set feed [$input getNet]
    lappend tried [list [expr {abs($arrival - $target)}] $feed $arrival]
    set driver [[$feed getFirstDriverTerm] getInst]
    set upper [[lindex [clock_passes $driver] 0] getNet]
    if {$arrival <= $target || [llength [$upper getBTerms]]} break
    $input disconnect
    $input connect $upper
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss feed arrival
  $input disconnect
  $input connect $feed
  if {$target - $arrival > $::env(SRAM_LEAF_EARLY)} {
    set name "[$sram getName]_clock_delay"
    set delay_net [odb::dbNet_create $block "${name}_net"]
    $delay_net setSigType CLOCK
    set box [$leaf getBBox]
    set best [list $miss ""]
    foreach master_name $::env(SRAM_DELAY_BUFFERS) {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      $delay setLocation [$box xMin] [expr {[$box yMin] - $row_height}]
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      $input connect $delay_net
      estimate_parasitics -placement
      set delayed [get_property [get_pins "[$sram getName]/clk"] arrival_max_rise]
      if {abs($delayed - $target) < [lindex $best 0]} {
        set best [list [expr {abs($delayed - $target)}] $master_name $delayed]
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
    }
    if {[lindex $best 1] eq ""} {
      odb::dbNet_destroy $delay_net
    } else {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $best 1]] $name]
      $delay setLocation [$box xMin] [expr {[$box yMin] - $row_height}]
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      $input connect $delay_net
      set feed $delay_net
      set arrival [lindex $best 2]
      lappend sram_leaves $delay_net
    }
    estimate_parasitics -placement
  }
  puts $report [format "%-40s fed from %-24s clock at %.1f ps, %.1f ps before the registers' mean" [$sram getName] \
    [$feed getName] $arrival [expr {$register_mean - $arrival}]]
}
close $report
keep_nets_on_layers $sram_leaves $::env(SRAM_LEAF_LAYERS)
estimate_parasitics -placement

# BALANCE
# The tree builder balances the branches behind the clock gates, and the leaves of the free tree, against each other
# only coarsely, and the SRAM leaves then load the free tree's nets near the macro strip. With the spares in place the
# angle solver's branch, far from the strip, came out about 16 ps early at SS (run spares-2). Each clock gate and each free leaf whose registers arrive on average more than
# CTS_BALANCE ps before the mean of all registers of clk gets a clock buffer ahead of its clock input, one at a time,
# up to three. One BUFx4 moved the solver's branch by about 24 ps, so smaller buffers are tried too, and a buffer stays
# only where it brings the branch within CTS_BALANCE of the mean: at 0.833 ns one that merely crossed the mean left the
# covariance branch 8 ps late and the skew at 28.9 ps (run speed-5).
proc unit_registers {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set passed [clock_passes $inst]
      if {$passed ne "" && [lindex $passed 0] eq $iterm} {
        lappend front [[lindex $passed 1] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}

set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend units [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  }
}
lassign [clock_network $block clk 0] trunk leaves
foreach net $leaves {
  set driver [[$net getFirstDriverTerm] getInst]
  set passed [clock_passes $driver]
  if {$passed ne "" && [llength [unit_registers $net]]} {
    lappend units [list [lindex $passed 0] $net]
  }
}
set all_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
    lappend all_pins $pin
  }
}
estimate_parasitics -placement
set balanced 0
set raised 0
foreach unit $units {
  lassign $unit input net
  set pins [unit_registers $net]
  if {![llength $pins]} continue
  set inst [$input getInst]
  for {set step 0} {$step < 3} {incr step} {
    set early [expr {[mean_arrival $all_pins] - [mean_arrival $pins]}]
    puts [format "branch at %s, step %d: %.1f ps before the mean" [$inst getName] $step $early]

    # A branch that arrives more than CTS_BALANCE after the mean takes its clock from the net one buffer up instead,
    # where that brings its mean nearer.
    if {$early < -$::env(CTS_BALANCE) && $step == 0} {
      set feed [$input getNet]
      set driver [[$feed getFirstDriverTerm] getInst]
      set passed [clock_passes $driver]
      if {$passed eq "" || [llength [$feed getBTerms]]} break
      set upper [[lindex $passed 0] getNet]
      if {[llength [$upper getBTerms]]} break
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      if {abs([mean_arrival $all_pins] - [mean_arrival $pins]) > $::env(CTS_BALANCE)} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      incr raised
      continue
    }
    if {$early <= $::env(CTS_BALANCE)} break

    # Each buffer of the list is tried, and the one that leaves the mean nearest stays.
    set name "[$inst getName]_balance$step"
    set feed [$input getNet]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    set box [$inst getBBox]
    set best ""
    foreach master_name $::env(CTS_BALANCE_BUFFERS) {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $buffer_net
      $input connect $buffer_net
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $all_pins] - [mean_arrival $pins])}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $master_name]
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
    }
    if {[lindex $best 0] > $::env(CTS_BALANCE)} {
      odb::dbNet_destroy $buffer_net
      estimate_parasitics -placement
      break
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $best 1]] $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    $input connect $buffer_net
    estimate_parasitics -placement
    incr balanced
  }
}
puts "clock buffers put in to balance gates and leaves: $balanced"
puts "late gates and leaves fed from one buffer up: $raised"

# LEAF SIZES
# Inside a branch the leaves spread by up to 16 ps at SS (run speed-6), more than a whole buffer moves a branch. Each
# leaf buffer, behind the gates too, takes the size of CTS_LEAF_SIZES that brings its registers' mean nearest the mean
# of all registers, where it keeps their clock slew under CTS_LEAF_SLEW. The wires stay as they are.
set target [mean_arrival $all_pins]
lassign [clock_network $block clk 1] trunk all_leaves
set resized 0
foreach net $all_leaves {
  set driver_term [$net getFirstDriverTerm]
  if {$driver_term eq "NULL"} continue
  set driver [$driver_term getInst]
  set size [[$driver getMaster] getName]
  if {[lsearch -exact $::env(CTS_LEAF_SIZES) $size] < 0} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $pins]} continue
  set best [list [expr {abs([mean_arrival $pins] - $target)}] $size]
  if {[lindex $best 0] <= $::env(CTS_LEAF_TOLERANCE)} continue
  foreach name $::env(CTS_LEAF_SIZES) {
    if {$name eq $size} continue
    $driver swapMaster [[ord::get_db] findMaster $name]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    set miss [expr {abs([mean_arrival $pins] - $target)}]
    if {$slew <= $::env(CTS_LEAF_SLEW) && $miss < [lindex $best 0]} {
      set best [list $miss $name]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  if {[lindex $best 1] ne $size} {
    incr resized
  }
}
puts "leaf buffers sized to the registers' mean: $resized"
global_connect
apply_padding
detailed_placement


# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean arrival, which the constraints take once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $::env(REPORTS)/cts_clock.txt
report_clock_skew -hold >> $::env(REPORTS)/cts_clock.txt
report_clock_latency >> $::env(REPORTS)/cts_clock.txt
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
