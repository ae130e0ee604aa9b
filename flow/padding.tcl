# Every cell with six or more signal pins, and every scan flop, keeps one free site on each side.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      set scan 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
        if {[$mterm getName] eq "SI"} {
          set scan 1
        }
      }
      if {$signals >= 6 || ($scan && [$master isSequential])} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc apply_padding {} {
  set_placement_padding -masters [padded_masters] -left 1 -right 1
}
