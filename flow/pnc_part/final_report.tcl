# PARASITICS BY CORNER
# The flow reads the extracted SPEF once for all corners, which left fast-corner hold a few ps off
# sign-off's. Each corner reads it again on its own.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# FINAL RECORD
source $::env(FLOW_ROOT)/../common/slack_summary.tcl
write_slack_summary 6_summary
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $::env(REPORTS_DIR)/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_electrical.rpt
report_design_area
source $::env(FLOW_ROOT)/clock_report.tcl
report_clock_tree 6_clock_tree
