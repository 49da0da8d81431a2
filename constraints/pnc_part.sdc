# CLOCKS
# The layout is built for the 1.2 GHz grade (CLOCK_PERIOD 833) and signed off at both grades. Without
# the variable the constraints are the specification's 1.075 GHz grade.
set period 930
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off holds clock pins to 60 ps at the typical corner. The tree is built to it at every corner.
set_max_transition 60 -clock_path [get_clocks clk]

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

# PORT GROUPS
set west_inputs [get_ports {din_data[*]}]
set east_outputs [get_ports {dout_data[*]}]
set stripe_inputs [get_ports {din_valid din_frame srf_point[*] srf_index[*] srf_valid cfg_pilot[*] cfg_bypass rst_n scan_en test_mode}]
set stripe_outputs [get_ports {pil_phasor[*] pil_valid sts_parity_count[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST DATA
# The top's pins leave 370 ps outside, and its port buffer and wire to our pin take 40 ps more.
set_input_delay {*}$outside -max 410 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# EAST DATA
# The top's pins need 420 ps outside, and its wire and port buffer take 40 ps more.
set_output_delay {*}$outside -max 460 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# STRIPE INTERFACE
# Of the 700 ps between levels at 930 ps the stripe and channel take 500 ps and we keep 200 ps.
# Inputs add the stripe's clock-to-output and 50 ps of port register skew, outputs its setup and the same
# skew. At a shorter period the stripe's share shrinks and ours stays.
set stripe_input_delay [expr {$period - 310}]
set stripe_output_delay [expr {$period - 340}]
set_input_delay {*}$outside -max $stripe_input_delay $stripe_inputs
set_input_delay {*}$outside -min 0 $stripe_inputs
set_output_delay {*}$outside -max $stripe_output_delay $stripe_outputs
set_output_delay {*}$outside -min 0 $stripe_outputs

# SCAN CHAINS
set_input_delay {*}$outside -max $stripe_input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $stripe_output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Chains only shift at 100 MHz, which the shift mode times. Their hold check is the same in both modes
# and stays, so that the flow repairs it.
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
