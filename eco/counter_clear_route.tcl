# ROUTE AND FILL
# Nets whose pins differ from the release, and nets of new cells, lose their wires and are routed again.
# Every other wire stays as released.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl
load_design eco_shift.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CHANGED NETS
set released_nets [dict create]
set in [open $::env(RESULTS_DIR)/eco_release_nets.txt]
while {[gets $in line] >= 0} {
  set name [lindex $line 0]
  dict set released_nets $name [lindex $line 1]
}
close $in

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_signature $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # The global router marks a net for routing when its pins change, so each pin is hooked on again.
    foreach iterm [$net getITerms] {
      attach $iterm $net
    }
  }
}
utl::info ECO 40 "Nets routed again: [llength $changed]"
set out [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $out [join $changed \n]
close $out
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
