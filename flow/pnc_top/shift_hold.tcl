# SHIFT HOLD
# The flow times the functional constraints alone, where the crossings between clk and pclk and both
# resets have no hold check. In shift they are paths of clk, through the test clock mux, and at the first
# full sign-off 72 of them missed hold by up to 66 ps. This session reads the built tree with the shift
# constraints, repairs hold there, and writes the tree stage's database back for global routing.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# STRIPE OUTPUTS
# Flat, the block's mean clock arrival counts the partitions' registers at the end of their deeper trees,
# and at FF it lies about 37 ps later than the stripe's own mean, from which these constraints count.
# The top alone then held 33 ps of hold at prdata in shift while the flat block missed it by 3.2 ps, and
# the stripe's scan chains, which end on the same pclk registers, missed by 1.1 ps. So the outputs that
# stripe registers drive are repaired here to 45 ps past the stripe's reference.
set stripe_outputs [get_ports {prdata[*] pslverr scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}[at_mean_arrival clk] -min -45 $stripe_outputs

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The functional repairs at global route would take these buffers out again as buffers that do not pay.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
utl::info FLW 110 "Shift hold buffers kept: $added"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
