# SHIFT HOLD
# The new flops' scan inputs are timed only in shift, where clk clocks every chain. Hold is repaired
# there on the new cells and their nets, as in the edit session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl
file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/eco_shift.sdc
load_design eco_placed.odb eco_shift.sdc
set_propagated_clock [all_clocks]
set ::released [read_released $::env(RESULTS_DIR)/eco_release_cells.txt]

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
hold_released
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_released
place_new_cells
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_new_cells $::env(RESULTS_DIR)/eco_new_cells.txt
write_db $::env(RESULTS_DIR)/eco_shift.odb
