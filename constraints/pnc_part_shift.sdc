# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off holds clock pins to 60 ps at the typical corner. The tree is built to it at every corner.
set_max_transition 60 -clock_path [get_clocks clk]

# MODE
# Shift holds both test controls high, which opens every clock gate and takes the reset from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The delay-line macro has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# The top's shift budget is 4.0 ns at its pins, and the top's wires take 0.5 ns more.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
