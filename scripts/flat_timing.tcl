set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_stem $::env(OUT)/${mode}_$corner

# BOTH LEVELS
# The top's constraints of the mode, against the built trees.
source [file dirname [info script]]/flat_block.tcl
set partitions [read_flat_block $platform $corner]

# SLACK
proc slack_ps {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set crossing_pins [get_pins -of_objects [get_cells u_part*] -filter "direction != inout"]
proc crossing_slack_ps {kind pins} {
  set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# OUTPUT HOLD
# The top's shift hold repair counts hold at the outputs from the stripe's own clock reference, so the
# flat block reports its own figure there.
proc output_slack_ps {kind} {
  set paths [find_timing_paths -path_delay $kind -to [all_outputs] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set summary [open $report_stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns_ps [slack_ps max]"
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary "hold_wns_ps [slack_ps min]"
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $summary "crossing_setup_wns_ps [crossing_slack_ps max $crossing_pins]"
puts $summary "crossing_hold_wns_ps [crossing_slack_ps min $crossing_pins]"
puts $summary "output_hold_wns_ps [output_slack_ps min]"
puts $summary "instances [llength [get_cells -hierarchical *]]"
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end > $report_stem.setup.rpt
report_checks -path_delay min -group_path_count 1000 -format end > $report_stem.hold.rpt
report_checks -path_delay max -through $crossing_pins -group_path_count 5 -digits 1 > $report_stem.crossing_setup.rpt
report_checks -path_delay min -through $crossing_pins -group_path_count 5 -digits 1 > $report_stem.crossing_hold.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 40 -format end > $report_stem.output_hold.rpt

set channel [open $report_stem.summary]
puts [read $channel]
close $channel
