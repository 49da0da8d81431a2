# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Sign-off checks clock slew at the typical corner alone, so the top holds both trees to 60 ps at every
# corner, as the partition does.
set_max_transition 60 -clock_path [get_clocks {clk pclk}]

# MODE
# Shift holds both test controls high: every clock gate is open, the test clock mux gives the APB
# registers the core clock, and each reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The glitch-free APB clock mux also passes pclk through its consensus term, so pclk stops at the
# mux's output, and the APB registers run on clk alone.
proc apb_clock_mux_outputs {} {
  set net [get_nets pclk]
  for {set level 0} {$level < 8} {incr level} {
    set cells [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set gates [get_cells -quiet $cells -filter "ref_name !~ BUF*"]
    if {[llength $gates] > 0} {
      return [get_pins -of_objects $gates -filter "direction == output"]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  }
  error "No clock mux found on pclk."
}
set_sense -type clock -stop_propagation -clocks [get_clocks pclk] [apb_clock_mux_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have typical views only, so they carry 10% at every corner. The partitions come
# with a view for each corner, which holds their own memories' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
