set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out $::env(OUT)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, so that the fast view keeps the fast clock-to-output.
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $::env(PART_VIEWS)/pnc_part_$corner.lib

# ROUTED TOP
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
# The chip's tree reaches the clock ports. The model keeps the top's own insertion delay in its arcs.
# Shift has a model of its own, since the test clock mux moves the APB registers onto clk there and the
# functional constraints cut the scan ports.
set_clock_latency -source 0 [all_clocks]
set model [expr {$mode eq "func" ? "pnc_top_$corner" : "pnc_top_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name pnc_top $out/$model.lib
