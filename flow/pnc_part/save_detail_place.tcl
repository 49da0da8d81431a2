# DETAILED PLACEMENT RECORD
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
estimate_parasitics -placement

# SLACK
set summary [open $::env(REPORTS_DIR)/3_5_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $::env(REPORTS_DIR)/3_5_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/3_5_hold_paths.rpt
check_placement -verbose
