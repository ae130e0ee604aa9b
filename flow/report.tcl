# TIMING REPORT
# Worst and total slack at the slow corner, and the worst paths with their start, end and logic depth.
proc report_stage_timing {name} {
  set file $::env(REPORTS)/${name}_timing.txt
  set out [open $file w]
  puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $out [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $out [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    puts $out [format "%-8.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
}
