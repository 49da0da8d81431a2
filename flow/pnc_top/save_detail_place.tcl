# DETAILED PLACEMENT RECORD
write_def $::env(RESULTS_DIR)/3_place.def
estimate_parasitics -placement
source $::env(FLOW_ROOT)/paths.tcl

# SLACK
set summary [open $::env(REPORTS_DIR)/3_5_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

# INSTANCES
# Placed instances of the top, fill aside: cells, taps, port and repair buffers, register files and
# partitions. A partition counts once here, and its own instances stand in its records.
set counts [dict create cells 0 taps 0 buffers 0 macros 0 partitions 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {$name eq "pnc_part"} {
    dict incr counts partitions
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  } else {
    dict incr counts cells
  }
}
dict for {kind count} $counts {
  puts $summary "instances_$kind $count"
}
puts $summary "instances [tcl::mathop::+ {*}[dict values $counts]]"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/3_5_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/3_5_hold_paths.rpt
write_path_table $::env(REPORTS_DIR)/3_5_path_table.rpt slow 40
check_placement -verbose
