# QUERIES
# Registers are found by their RTL name, which synthesis extends with the kind of flip-flop after a dollar sign.
set block [ord::get_db_block]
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

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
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
# Nets whose wiring in the start reaches V4 or above may only gain a branch, so the edit takes no pin off one.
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

# The unused spares of a cell type (such as OR2x2), in any threshold flavour.
proc free_of {kind} {
  set cells {}
  dict for {master insts} $::free {
    if {[string match ${kind}_ASAP7_75t_* $master]} {
      lappend cells {*}$insts
    }
  }
  return $cells
}

# Each new cell takes the unused spare of its type nearest to the cell that it runs beside, or to a point.
proc take {role kind anchor {point ""}} {
  if {$point eq ""} {
    set point [center $anchor]
  }
  lassign $point x y
  set best ""
  foreach inst [free_of $kind] {
    lassign [center $inst] ix iy
    set length [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no unused $kind left for $role"
  }
  set master [master_of $best]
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
    if {[dict exists $::high_nets [$old getName]]} {
      error "[$inst getName]/$pin would leave the held net [$old getName]"
    }
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  if {[dict exists $::high_nets [$net getName]]} {
    error "[$inst getName]/$pin would join the held net [$net getName], whose wiring the router would take up"
  }
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

# A gate on spares: the output net is new, the inputs are given as pin and net pairs.
proc gate {role kind anchor pins} {
  set cell [take $role $kind $anchor]
  set out [new_net eco_$role]
  foreach {pin net} $pins {
    join_pin $cell $pin $net
  }
  join_pin $cell Y $out
  return $out
}

# A term ORed into the value that a pin reads. Where the pin's net is held, the OR goes in ahead of the buffers and
# inverters that lead to it, at the first net that may lose a load, and each held net on the way must feed only the
# next cell. Behind an odd number of inverters the OR becomes an AND with the inverted term.
set inverses [dict create]
proc inverse {net anchor} {
  if {![dict exists $::inverses [$net getName]]} {
    set role [regsub {^eco_} [$net getName] {}]_inverse
    dict set ::inverses [$net getName] [gate $role INVx1 $anchor [list A $net]]
  }
  return [dict get $::inverses [$net getName]]
}

proc or_into {role inst pin term} {
  set inverted 0
  for {set level 0} {$level < 8} {incr level} {
    set net [pin_net $inst $pin]
    if {![dict exists $::high_nets [$net getName]]} {
      if {$inverted} {
        set out [gate $role AND2x2 $inst [list A $net B [inverse $term $inst]]]
      } else {
        set out [gate $role OR2x2 $inst [list A $net B $term]]
      }
      join_pin $inst $pin $out
      return
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      error "$role: the held net [$net getName] has other loads than [$inst getName]/$pin"
    }
    set inst [[driver_of $net] getInst]
    set pin A
    if {[regexp {^INV} [master_of $inst]]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} [master_of $inst]]} {
      error "$role: the held net [$net getName] is driven by [master_of $inst], neither a buffer nor an inverter"
    }
  }
  error "$role: no net that may lose a load within eight cells of the pin"
}

# AND OF TERMS
# Each term is a net and whether it is the complement of what the AND needs. Terms of one polarity are taken three
# or two at a time by NAND or NOR gates, which give a term of the other polarity, until one true term is left.
proc and_all {role anchor terms} {
  set step 0
  while {[llength $terms] > 1 || [lindex $terms 0 1]} {
    incr step
    set true [lmap term $terms {expr {[lindex $term 1] ? [continue] : $term}}]
    set inverted [lmap term $terms {expr {[lindex $term 1] ? $term : [continue]}}]
    if {[llength $terms] == 1} {
      return [inverse [lindex $terms 0 0] $anchor]
    }
    if {[llength $true] >= 2 && ([llength $true] >= [llength $inverted] || [llength $inverted] < 2)} {
      set group [lrange $true 0 2]
      set kind [expr {[llength $group] == 3 ? "NAND3x1" : "NAND2x1"}]
      set rest [concat [lrange $true 3 end] $inverted]
      set polarity 1
    } elseif {[llength $inverted] >= 2} {
      set group [lrange $inverted 0 2]
      set kind [expr {[llength $group] == 3 ? "NOR3x1" : "NOR2x1"}]
      set rest [concat $true [lrange $inverted 3 end]]
      set polarity 0
    } else {
      set rest [list [lindex $true 0] [list [inverse [lindex $inverted 0 0] $anchor] 0]]
      set terms $rest
      continue
    }
    set pins {}
    foreach term $group letter {A B C} {
      lappend pins $letter [lindex $term 0]
    }
    set out [gate ${role}_$step $kind $anchor [lrange $pins 0 [expr {2 * [llength $group] - 1}]]]
    set terms [concat $rest [list [list $out $polarity]]]
  }
  return [lindex $terms 0 0]
}

# NETS BY FUNCTION
# The nets of the logic that the given nets drive, up to a depth, whose value over every combination of the given
# nets is the table asked for, or its complement, with the other inputs unknown. Each comes with whether it is the
# complement. Only nets that may gain loads are given.
proc nets_of_function {inputs table depth} {
  set cone [dict create]
  set frontier $inputs
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [sequential $inst] || [dict exists $cone [$inst getName]]} continue
        if {[$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
        dict set cone [$inst getName] $inst
        lappend next [pin_net $inst Y]
      }
    }
    set frontier $next
  }
  set found {}
  set candidates [concat $inputs [lmap inst [dict values $cone] {pin_net $inst Y}]]
  foreach net $candidates {
    if {[dict exists $::high_nets [$net getName]]} continue
    set values {}
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
      set given [dict create]
      foreach input $inputs bit [lrange {0 1 2 3 4 5 6 7} 0 [expr {[llength $inputs] - 1}]] {
        dict set given [$input getName] [expr {($row >> $bit) & 1}]
      }
      lappend values [cone_value $net $given $cone]
    }
    if {$values eq $table} {
      lappend found [list $net 0]
    } elseif {$values eq [lmap value $table {expr {!$value}}]} {
      lappend found [list $net 1]
    }
  }
  return $found
}

proc cone_value {net given cone} {
  if {[dict exists $given [$net getName]]} {
    return [dict get $given [$net getName]]
  }
  set inst [[driver_of $net] getInst]
  if {![dict exists $cone [$inst getName]]} {
    return u
  }
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set value [cone_value [$iterm getNet] $given $cone]
    if {$value eq "u"} {
      return u
    }
    dict set inputs [[$iterm getMTerm] getName] $value
  }
  return [expr {[cell_value [regsub {x[0-9p]+.*$} [master_of $inst] {}] $inputs] ? 1 : 0}]
}

# The function of a cell, from the kind in its name and the values on its input pins. An AND-OR cell ANDs the pins
# of each letter and ORs the groups, an OR-AND cell the other way round.
proc cell_value {kind inputs} {
  set values [dict values $inputs]
  if {[regexp {^(INV|BUF|HB\d)$} $kind]} {
    set value [lindex $values 0]
    return [expr {$kind eq "INV" ? !$value : $value}]
  }
  if {[regexp {^(N?)(AND|OR)\d$} $kind -> invert operation]} {
    set value [expr {$operation eq "AND" ? ("0" ni $values) : ("1" in $values)}]
    return [expr {$invert eq "N" ? !$value : $value}]
  }
  if {[regexp {^X(N?)OR2$} $kind -> invert]} {
    set value [expr {[lindex $values 0] != [lindex $values 1]}]
    return [expr {$invert eq "N" ? !$value : $value}]
  }
  if {[regexp {^(AO|OA)(I?)\d+$} $kind -> order invert]} {
    set groups [dict create]
    dict for {pin value} $inputs {
      dict lappend groups [string index $pin 0] $value
    }
    set terms [lmap {letter members} $groups {
      expr {$order eq "AO" ? ("0" ni $members) : ("1" in $members)}
    }]
    set value [expr {$order eq "AO" ? ("1" in $terms) : ("0" ni $terms)}]
    return [expr {$invert eq "I" ? !$value : $value}]
  }
  error "a cell of kind $kind, whose function the edit does not know"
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
set report [open $::env(ECO_REPORT) w]
puts $report "register leaves: [dict size $leaves], of which [dict size $port_leaves] clock port registers and take no new sink"

# FLIP-FLOPS
# A new flip-flop takes the nearest unused spare whose clock, on the leaf of the same source whose buffer is nearest
# that spare, arrives within the leaf's spread of the other sinks on placement estimates.
set new_sinks {}
proc leaf_spread {leaf flop} {
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop || [$iterm getInst] in $::new_sinks} continue
    lappend others [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]
}

# A leaf whose wiring reaches V4 or above would be routed again, so only leaves below it take a new sink.
proc nearest_leaf {source flop} {
  set ranked [lsort -real -index 0 [lmap net [dict get $::leaf_source $source] {
    if {[dict exists $::high_nets [$net getName]]} continue
    list [distance [[driver_of $net] getInst] $flop] $net
  }]]
  if {![llength $ranked]} {
    error "every register leaf of $source reaches V4 or above"
  }
  return [lindex $ranked 0]
}

proc take_flop {role anchor} {
  set source [clock_source [pin_net $anchor CLK]]
  if {![dict exists $::leaf_source $source]} {
    error "no register leaf hangs on $source, the clock of $role"
  }
  set ranked [lsort -real -index 0 [lmap inst [free_of SDFHx1] {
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
      set inst [take $role SDFHx1 $anchor [center $flop]]
      lappend ::new_sinks $inst
      join_pin $inst CLK $leaf
      return $inst
    }
    puts $::report [format "%-22s passes over %s: its clock on %s would arrive at %.1f ps, outside %.1f to %.1f ps" \
      $role [$flop getName] [$leaf getName] $arrival $low $high]
  }
  error "no unused spare flip-flop can take $role within a leaf's spread"
}

# RESET NETS
# The nets of a register's output tree through buffers and inverters, with their polarity against its QN, so that a
# new gate takes the nearest net of the polarity that it needs.
proc output_tree {inst} {
  set tree {}
  set queue [list [list [pin_net $inst QN] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    lappend tree [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [master_of $cell]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [pin_net $cell Y] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [pin_net $cell Y] [expr {!$inverted}]]
      }
    }
  }
  return $tree
}

proc nearest_tree_net {tree inverted anchor} {
  set best ""
  foreach entry $tree {
    lassign $entry net net_inverted
    if {$net_inverted != $inverted || [dict exists $::high_nets [$net getName]]} continue
    set length [distance [[driver_of $net] getInst] $anchor]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no net of the wanted polarity below V4 in the tree"
  }
  return $best
}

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

proc tie_or_held {net} {
  expr {$net eq "NULL" || [dict exists $::high_nets [$net getName]] || [tie_net $net]}
}

# The scan enable is the neighbour's, or that of the register nearest the spare whose enable net is not held.
proc scan_enable {flop neighbour} {
  set net [pin_net $neighbour SE]
  if {![dict exists $::high_nets [$net getName]]} {
    return $net
  }
  set best ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SE] eq "NULL" || $inst eq $flop || [unused_spare $inst]} continue
    if {[tie_or_held [[$inst findITerm SE] getNet]]} continue
    if {$best eq "" || [distance $inst $flop] < [distance $best $flop]} {
      set best $inst
    }
  }
  return [pin_net $best SE]
}

# CLOCK AND SCAN OF EACH NEW FLIP-FLOP
# The spare is stitched next to the flip-flop of its leaf nearest to it, at a hop whose end is not held, and takes
# that flip-flop's scan enable.
proc stitch_new_flops {} {
  set stitches {}
  foreach entry $::used {
    lassign $entry role flop anchor
    if {![string match SDFH* [master_of $flop]]} continue
    set leaf [pin_net $flop CLK]
    set buffer_distance [distance [[driver_of $leaf] getInst] $flop]
    set neighbour ""
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $flop || [chain_of [$inst getName]] eq ""} continue
      lassign [chain_of [$inst getName]] chain index
      set members [dict get $::chains $chain]
      # The stitch goes in behind the neighbour, or ahead of it where it ends its chain. The spare takes the hop's
      # end, behind any hold cells of the hop, and drives its follower's scan input.
      set position [expr {$index + 1 < [llength $members] ? $index + 1 : $index}]
      set follower [$::block findInst [lindex $members $position 0]]
      if {[dict exists $::high_nets [[pin_net $follower SI] getName]]} continue
      if {$neighbour eq "" || [distance $inst $flop] < [distance $neighbour $flop]} {
        set neighbour $inst
        set stitch [list $chain $position $follower]
      }
    }
    if {$neighbour eq ""} {
      error "no flip-flop on leaf [$leaf getName] can take $role into its chain"
    }
    lassign $stitch chain position follower
    set members [dict get $::chains $chain]
    join_pin $flop SI [pin_net $follower SI]
    join_pin $follower SI [pin_net $flop QN]
    join_pin $flop SE [scan_enable $flop $neighbour]
    dict set ::chains $chain [linsert $members $position [list [$flop getName] [lindex $members 0 1]]]
    lappend stitches [list $role $flop $leaf $buffer_distance $neighbour $chain $position]
  }

  # With every new sink on its leaf, each arrival on placement estimates must lie within that leaf's spread of the
  # sinks that it had in the start, since no cell can be added to mend skew.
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
    puts $::report [format "%-22s leaf %-26s buffer %5s um  arrival %6.1f ps, leaf %6.1f to %6.1f ps  %s; chain %d position %d behind %s" \
      $role [$leaf getName] [microns $buffer_distance] $own $low $high $verdict $chain $position [$neighbour getName]]
  }
  if {[llength $late]} {
    error "new sinks outside their leaf's spread: $late"
  }
}

# RECORDS
# The chain record, the spares used with their pins, and the changed nets: a held net that only gains pins keeps its
# wiring and is routed as a branch, every other changed net and every new one is routed anew.
proc write_records {} {
  set out [open $::env(ECO_CHAINS_OUT) w]
  puts $out "chain\tposition\tinstance\tdomain"
  foreach chain [lsort -integer [dict keys $::chains]] {
    set position 0
    foreach member [dict get $::chains $chain] {
      lassign $member name domain
      puts $out "$chain\t$position\t$name\t$domain"
      incr position
    }
    if {$position > $::env(SCAN_MAX_LENGTH)} {
      error "chain $chain has $position stages, over $::env(SCAN_MAX_LENGTH)"
    }
  }
  close $out

  set list [open $::env(ECO_SPARES) w]
  foreach entry $::used {
    puts $list [[lindex $entry 1] getName]
  }
  close $list
  puts $::report "\nspares used:"
  foreach entry $::used {
    lassign $entry role inst anchor length
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $::report [format "%-22s %-22s %-20s %5s um from %s: %s" $role [$inst getName] [master_of $inst] \
      [microns $length] [string map {\\ {}} [$anchor getName]] [join $pins " "]]
  }

  set changed [open $::env(ECO_NETS) w]
  foreach name [lsort -unique [concat [dict keys $::gained] [dict keys $::lost]]] {
    set net [$::block findNet $name]
    set held [expr {[dict exists $::high_nets $name] && ![dict exists $::lost $name] && $name ni $::new_nets}]
    set mode [expr {$held ? "branch" : "route"}]
    if {$mode eq "route" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $changed "$name\t$mode"
  }
  close $changed
  close $::report

  foreach item [lsort -unique $::untouched] {
    $item setDoNotTouch 1
  }
  foreach entry $::used {
    [lindex $entry 1] setDoNotTouch 1
  }
}
