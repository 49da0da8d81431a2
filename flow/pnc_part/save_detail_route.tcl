# LINE END REPAIR
source $::env(FLOW_ROOT)/line_ends.tcl

# DETAILED ROUTE RECORD
write_def $::env(RESULTS_DIR)/5_2_route.def
