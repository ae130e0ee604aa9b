# SPARE STATE
# A cell is an unused spare when every input is on a net that a tie cell drives and no output has a load. The state
# is read from the wiring alone, so a spare that a metal-only change has wired in counts as a functional cell.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unused_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 0
      }
    } elseif {![tie_net $net]} {
      return 0
    } else {
      incr inputs
    }
  }
  return [expr {$inputs > 0}]
}

# A tie cell is a spare's when its net has no port and every load that it has is an unused spare. A metal-only change
# can leave one with no load at all.
proc spare_tie {inst} {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {![unused_spare [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc unused_spares {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[unused_spare $inst] || [spare_tie $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}
