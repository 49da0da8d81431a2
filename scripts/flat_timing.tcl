set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_stem $::env(OUT)/${mode}_$corner

# LIBRARIES
# One corner a session, as sign-off times them. The register files have a typical view alone.
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# BOTH LEVELS
# The top's final netlist instantiates the partition's, so the partitions are timed through their own
# cells and clock tree instead of their timing model.
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pnc_top

set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "Found [llength $partitions] partitions in the top's netlist, expected 4."
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, against the built trees.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

set summary [open $report_stem.summary w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns_ps [slack_ps max]"
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary "hold_wns_ps [slack_ps min]"
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $summary "crossing_setup_wns_ps [crossing_slack_ps max $crossing_pins]"
puts $summary "crossing_hold_wns_ps [crossing_slack_ps min $crossing_pins]"
puts $summary "instances [llength [get_cells -hierarchical *]]"
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end > $report_stem.setup.rpt
report_checks -path_delay min -group_path_count 1000 -format end > $report_stem.hold.rpt
report_checks -path_delay max -through $crossing_pins -group_path_count 5 -digits 1 > $report_stem.crossing_setup.rpt
report_checks -path_delay min -through $crossing_pins -group_path_count 5 -digits 1 > $report_stem.crossing_hold.rpt

set channel [open $report_stem.summary]
puts [read $channel]
close $channel
