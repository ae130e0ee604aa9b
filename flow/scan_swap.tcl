# Every flip-flop becomes its scan twin of the same drive and threshold (DFFHQN to SDFH), under its own name and with
# its scan enable on scan_en. The scan inputs are joined when the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ($name)"
  }

  # The twin has two pins more, which swapMaster refuses, so the cell is made anew.
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${instance_name}_plain"
  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$plain} {
  error "$plain flip-flops have no scan twin"
}
puts "swapped $swapped flip-flops to scan flip-flops"
