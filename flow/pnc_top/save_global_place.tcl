# GLOBAL PLACEMENT RECORD
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
estimate_parasitics -placement
source $::env(FLOW_ROOT)/paths.tcl

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
set summary [open $::env(REPORTS_DIR)/3_3_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/3_3_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/3_3_hold_paths.rpt
write_path_table $::env(REPORTS_DIR)/3_3_path_table.rpt slow 40
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/3_3_electrical.rpt

# CONSTRAINT CHECK
# Gaps are told as warnings in the log, so the line after them shows that the check ran to its end.
check_setup -verbose
puts "Constraints checked at global placement."
