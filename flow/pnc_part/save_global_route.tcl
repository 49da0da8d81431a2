# GLOBAL ROUTE RECORD
write_def $::env(RESULTS_DIR)/5_1_grt.def
source $::env(FLOW_ROOT)/../common/slack_summary.tcl
write_slack_summary 5_1_summary
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $::env(REPORTS_DIR)/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/5_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_electrical.rpt
source $::env(FLOW_ROOT)/clock_report.tcl
report_clock_tree 5_1_clock_tree
