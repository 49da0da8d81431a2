# CLOCKS
# The layout is built for the 1.2 GHz grade (CLOCK_PERIOD 833) and signed off at both grades. Without
# the variable the constraints are the specification's 1.075 GHz grade.
set period 930
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Sign-off checks clock slew at the typical corner alone, so the top holds both trees to 60 ps at every
# corner, as the partition does.
set_max_transition 60 -clock_path [get_clocks {clk pclk}]

# MODE
# Function runs with test_mode low. Left free, the test clock mux would also give the APB registers the
# core clock, and every APB input would be timed as a crossing into clk.
set_case_analysis 0 [get_ports test_mode]

# Synthesis builds the APB clock mux glitch-free, with a consensus term through which clk reaches the
# APB registers whatever test_mode holds. In function they run on pclk alone, so clk stops at the mux's
# output. The mux is the first cell past the buffers on pclk, since after the tree the drivers of the
# registers' clock nets lie below the APB clock gates, whose enables clk would then time.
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
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [apb_clock_mux_outputs]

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

# PORT GROUPS
set stream_inputs [get_ports {din_data[*] din_valid din_frame}]
set stream_outputs [get_ports {dout_data[*] dout_valid dout_frame}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets [get_ports {rst_n presetn}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# CORE CLOCK: STREAM
set_input_delay {*}$core -max 370 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 420 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# CORE CLOCK: TEST CONTROLS
# The scan enable stays free, so that the flow times and repairs the shift paths beside the functional ones.
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# CORE CLOCK: SCAN CHAINS
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Chains only shift at 100 MHz, which the shift mode times.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs

# APB CLOCK
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
set_input_delay {*}$core -max 0 $resets
set_input_delay {*}$core -min 0 $resets

# Both resets assert asynchronously and release through synchronizers, so they have no hold check. Each
# synchronizer's test bypass is built of kit cells whose arc from the pin test_mode's case analysis cuts,
# so in function a reset pin reaches only the two flops of its synchronizer. rst_n is bounded to one core
# cycle. The flops of presetn's synchronizer run on pclk, so presetn is bounded as an APB input is.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4500 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from $resets

# CROSSINGS
# Configuration and status cross between clk and pclk through handshakes and synchronizers. Each path is
# bounded to one core cycle, so a crossing settles before the far side samples it, and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
