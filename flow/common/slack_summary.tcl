# SLACK SUMMARY
# Worst setup and hold slack and TNS of each corner, with the instance count, into one report.
proc corner_slack {kind scene} {
  with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -group_path_count 1 -format end -digits 3}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc write_slack_summary {stem} {
  set summary [open $::env(REPORTS_DIR)/$stem.rpt w]
  puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $summary "setup_wns_${corner}_ps [corner_slack max $corner]"
    puts $summary "hold_wns_${corner}_ps [corner_slack min $corner]"
  }
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  close $summary
  set channel [open $::env(REPORTS_DIR)/$stem.rpt]
  puts [read $channel]
  close $channel
}
