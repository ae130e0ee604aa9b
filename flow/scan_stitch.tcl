source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spare_wiring.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock pin leads back to, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set level 0} {$level < 100} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
  # Unused spares join no chain, since their clock pins are tied until a metal-only change wires them in.
  if {[unused_spare $inst]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN PORTS
# The ring domain's chains use the scan ports beside the ring's pins, as the constraints time them; the core domain
# takes all other ports. Within a domain the flip-flops are cut into bands of equal count along the edge that holds
# the scan ports, horizontal bands beside the west edge and vertical ones below the north edge, and bands and ports
# are matched in their order along that edge, so each chain starts and ends beside its own pins.
set along [expr {$::env(OUTLINE) eq "tall" ? 1 : 2}]
set across [expr {3 - $along}]
set ports [dict create ring_clk $::env(RING_SCAN_CHAINS) clk {}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain ni $::env(RING_SCAN_CHAINS)} {
    dict lappend ports clk $chain
  }
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $ports]]} {
  error "clock domains [dict keys $domains] do not match the scan plan's [dict keys $ports]"
}
set bands {}
dict for {domain flops} $domains {
  set chains [lmap chain [dict get $ports $domain] {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    list $chain [$box xMin] [$box yMin]
  }]
  set chains [lsort -integer -index $along $chains]
  set count [llength $chains]
  if {[llength $flops] > $count * $::env(SCAN_MAX_LENGTH)} {
    error "[llength $flops] flip-flops on $domain need more than its $count chains"
  }
  set flops [lsort -integer -index $along $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $flops] / $count}]
    set last [expr {($band + 1) * [llength $flops] / $count - 1}]
    lappend bands [list [lindex $chains $band 0] $domain [lrange $flops $first $last]]
  }
}

# STITCHING
# Within its band a chain runs away from its ports along the half nearer the corner where the edge starts, and back
# along the other half: east and back west beside the west edge, south and back north below the north edge. SDFH has
# only QN, so each stage inverts. A chain never ends on a synchronizer's first stage.
set record [open $::env(REPORTS)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tdomain"
foreach band $bands {
  lassign $band chain port members
  set members [lsort -integer -index $along $members]
  set half [expr {[llength $members] / 2}]
  set outward [expr {$::env(OUTLINE) eq "tall" ? "-decreasing" : "-increasing"}]
  set inward [expr {$::env(OUTLINE) eq "tall" ? "-increasing" : "-decreasing"}]
  set order [concat [lsort -integer $outward -index $across [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer $inward -index $across [lrange $members $half end]]]
  set order [lmap flop $order { lindex $flop 0 }]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [string match *stage1* [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $record "$chain\t$position\t[$inst getName]\t$port"
    incr position
  }

  # The scan output was tied low until now; its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts [format "chain %2d  %-8s %4d flip-flops" $chain $port [llength $order]]
}
close $record

# REPORTS
estimate_parasitics -placement
report_tns > $::env(REPORTS)/scan_timing.txt
report_wns >> $::env(REPORTS)/scan_timing.txt
set chains_open 0
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
