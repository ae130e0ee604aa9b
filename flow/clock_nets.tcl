# CLOCK NETWORK
# A clock net is in the network when a clock port, a tree cell or a clock gate drives it. It is a trunk net when it
# feeds another tree cell or gate, and a leaf net when it drives register and macro clock pins alone. Without gates,
# the walk stops at the clock gates and keeps to the free part of the tree.
proc clock_passes {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    return ""
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  set gate [$inst findITerm CLK]
  if {$gate ne "NULL" && [$master findMTerm GCLK] ne "NULL"} {
    return [list $gate [$inst findITerm GCLK]]
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list [lindex $inputs 0] $iterm]
      }
    }
  }
  return ""
}

proc clock_network {block ports {gates 1}} {
  set trunk {}
  set leaves {}
  set front {}
  foreach port $ports {
    lappend front [[$block findBTerm $port] getNet]
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set feeds 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set passed [clock_passes [$iterm getInst]]
      if {$passed eq "" || [lindex $passed 0] ne $iterm} continue
      if {!$gates && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} continue
      set next [[lindex $passed 1] getNet]
      if {$next ne "NULL"} {
        lappend front $next
        set feeds 1
      }
    }
    if {$feeds || [llength [$net getBTerms]]} {
      lappend trunk $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunk $leaves]
}
