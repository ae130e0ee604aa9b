source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/spare_edit.tcl

# STATUS HOLD-OFF: THE COUNT AS BUILT
# The four hold-off registers count down from 15 after a core reset and stop at 0. The logic between their outputs
# and their D inputs is the counter; every other load of that logic reads whether the count is zero.
set low {}
foreach bit {0 1 2 3} {
  lappend low [register u_config_cdc.status_holdoff\[$bit\]]
}
set low_n [lmap flop $low {pin_net $flop QN}]
set anchor [lindex $low 0]

# The counter is every cell that both reads the count, through logic alone, and feeds a D input of the count.
set reads [dict create]
set queue $low_n
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [sequential $inst] || [dict exists $reads [$inst getName]]} continue
    dict set reads [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set counter [dict create]
set queue [lmap flop $low {pin_net $flop D}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set inst [[driver_of $net] getInst]
  if {[sequential $inst] || ![dict exists $reads [$inst getName]] || [dict exists $counter [$inst getName]]} continue
  dict set counter [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# A buffer or inverter whose loads are all scan inputs, through more of them, is a hold repair of a chain hop.
proc scan_only {inst} {
  if {![regexp {^(BUF|INV|HB)} [master_of $inst]]} {
    return 0
  }
  foreach iterm [[pin_net $inst Y] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[sequential $load]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    } elseif {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# The value of a net for one count, with the count's outputs as given and any other input unknown (u).
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {![dict exists $::counter [$inst getName]]} {
    return u
  }
  set kind [regsub {x[0-9p]+.*$} [master_of $inst] {}]
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set value [net_value [$iterm getNet] $values]
    if {$value eq "u"} {
      return u
    }
    dict set inputs [[$iterm getMTerm] getName] $value
  }
  return [expr {[cell_value $kind $inputs] ? 1 : 0}]
}

# The truth table of a net over the sixteen counts.
proc count_table {net} {
  set table {}
  for {set count 0} {$count < 16} {incr count} {
    set values [dict create]
    foreach bit {0 1 2 3} net_n $::low_n {
      dict set values [$net_n getName] [expr {!(($count >> $bit) & 1)}]
    }
    lappend table [net_value $net $values]
  }
  return $table
}
set zero_table [concat 1 [lrepeat 15 0]]
set nonzero_table [concat 0 [lrepeat 15 1]]

# Every load outside the counter reads a function of the count alone, which the RTL uses only to tell zero from not.
# The new logic reads the zero flag from nets of the counter that may gain loads, since the count's own outputs and
# any held net may not.
set crossings {}
set tables [dict create]
set nets [concat $low_n [lmap inst [dict values $counter] {pin_net $inst Y}]]
foreach net $nets {
  set table [count_table $net]
  dict set tables [$net getName] [list $net $table]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $counter [$inst getName]] || $inst in $low} continue
    if {[sequential $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
    if {![sequential $inst] && [scan_only $inst]} continue
    if {"u" in $table} {
      error "[$inst getName]/[[$iterm getMTerm] getName] reads [$net getName], which is not a function of the count alone"
    }
    lappend crossings [list $inst [[$iterm getMTerm] getName] $net $table]
  }
}
puts $report "hold-off counter: [dict size $counter] cells; loads outside it, with the net's value at counts 0 to 15:"
foreach crossing $crossings {
  lassign $crossing inst pin net table
  puts $report "  [string map {\\ {}} [$inst getName]]/$pin on [$net getName]: [join $table {}]"
}
if {![llength $crossings]} {
  error "no load outside the hold-off counter reads the count"
}

# The zero flag: a net of the counter, or a gate on two of them.
set pair_functions {AND2x2 {$a && $b} NAND2x1 {!($a && $b)} NOR2x1 {!($a || $b)} OR2x2 {$a || $b}}
proc find_flag {} {
  set candidates [lmap {name entry} $::tables {
    expr {[dict exists $::high_nets $name] || "u" in [lindex $entry 1] ? [continue] : $entry}
  }]
  foreach entry $candidates {
    lassign $entry net table
    if {$table eq $::zero_table} {
      return [list zero $net]
    } elseif {$table eq $::nonzero_table} {
      return [list nonzero $net]
    }
  }
  foreach first $candidates {
    foreach second $candidates {
      lassign $first net_a table_a
      lassign $second net_b table_b
      if {$net_a eq $net_b} continue
      foreach {kind function} $::pair_functions {
        set table [lmap a $table_a b $table_b {expr $function ? 1 : 0}]
        foreach polarity {zero nonzero} {
          if {$table eq [set ::${polarity}_table]} {
            return [list $polarity [gate holdoff_low_$polarity $kind $::anchor [list A $net_a B $net_b]]]
          }
        }
      }
    }
  }
  error "no net of the hold-off counter below V4, nor a gate on two of them, gives its zero flag"
}
lassign [find_flag] polarity flag
set low_$polarity $flag
set other [expr {$polarity eq "zero" ? "nonzero" : "zero"}]
foreach {name entry} $tables {
  if {[lindex $entry 1] eq [set ${other}_table] && ![dict exists $high_nets $name] && ![info exists low_$other]} {
    set low_$other [lindex $entry 0]
  }
}
if {![info exists low_$other]} {
  set low_$other [inverse $flag $anchor]
}
puts $report "the new logic reads the zero flag from [$low_zero getName] and its inverse from [$low_nonzero getName]"

# STATUS HOLD-OFF: THE FIFTH BIT
# The count becomes five bits: status_holdoff[4] is set by the reset and clears when the low bits reach zero, which
# reloads them with 15. The capture reads zero only when the fifth bit is clear too.
set top [take_flop status_holdoff4 $anchor]
set top_n [new_net eco_status_holdoff4_n]
join_pin $top QN $top_n

set wrap [gate holdoff_wrap NOR2x1 $anchor [list A $low_nonzero B $top_n]]

# status_holdoff[4] takes reset | (status_holdoff[4] & ~low_zero), as OAI21 on the active-low reset.
set reset_tree [output_tree [register core_reset]]
set reset_n [nearest_tree_net $reset_tree 0 $top]
set top_next [gate holdoff_top_next OAI21x1 $top [list A1 $top_n A2 $low_zero B $reset_n]]
join_pin $top D $top_next

# Each low bit loads 1 when the count wraps.
foreach flop $low bit {0 1 2 3} {
  or_into holdoff_load$bit $flop D $wrap
}

# While the fifth bit is set, each load outside the counter reads the value that its net has at a count of 15, so
# that the logic beyond sees a count that is not zero: an AND with the fifth bit's QN where that value is 0, an OR
# with the fifth bit where it is 1.
set top_true ""
foreach crossing $crossings {
  lassign $crossing inst pin net table
  if {![info exists held($net)]} {
    if {[lindex $table 15]} {
      if {$top_true eq ""} {
        set top_true [inverse $top_n $top]
      }
      set held($net) [gate [$net getName]_held OR2x2 $inst [list A $net B $top_true]]
    } else {
      set held($net) [gate [$net getName]_held AND2x2 $inst [list A $net B $top_n]]
    }
  }
  join_pin $inst $pin $held($net)
}

# REVISION
# ring_out_data[0] gains a term that is high while the node answers a read of REVISION (0x06), which reads the metal
# revision 1. The read select is the ring's valid input in a data phase of a pending read; the term ANDs it with each
# address bit's match, taken from nets that may gain loads.
set ring_out [register u_ring_node.ring_out_data\[0\]]
set ring_anchor [register u_ring_node.access_address\[2\]]
set terms {}
foreach bit {0 1 2 3 4 5 6 7} wanted {0 1 1 0 0 0 0 0} {
  set address_n [pin_net [register u_ring_node.access_address\[$bit\]] QN]
  set matches [nets_of_function [list $address_n] [expr {$wanted ? {1 0} : {0 1}}] 2]
  if {![llength $matches]} {
    error "no net that may gain loads carries access_address\[$bit\]"
  }
  lappend terms [lindex $matches 0]
}
set select_inputs [list [[$block findBTerm ring_in_valid] getNet] [pin_net [register u_ring_node.read_pending] QN] \
  [pin_net [register u_ring_node.data_phase] QN]]
set matches [nets_of_function $select_inputs {0 1 0 0 0 0 0 0} 6]
if {![llength $matches]} {
  error "no net that may gain loads carries the read select"
}
lappend terms [lindex $matches 0]
puts $report "revision read: [join [lmap term $terms {expr {[lindex $term 1] ? "~[[lindex $term 0] getName]" : [[lindex $term 0] getName]}}] { & }]"
set hit [and_all revision $ring_anchor $terms]
or_into revision_bit0 $ring_out D $hit

# SCAN AND RECORDS
stitch_new_flops
write_records
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
