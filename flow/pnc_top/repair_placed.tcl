# PLACED REPAIR
# Setup is repaired once here, before legalization, so that the placed timing is judged on a repaired
# netlist. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_design_area
