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
# so it lies later than the stripe's own mean, from which these constraints count. The top alone once
# held 33 ps of hold at prdata in shift while the flat block missed it by 3.2 ps. So the outputs that
# stripe registers drive, the APB outputs and the stripe's scan outputs, are repaired against the flat
# block's mean, which is derived here at each corner from the built tree and the partition's insertion
# delay in its views.
proc mean_arrival_ps {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 111 "No clock arrival at [llength $pins] pins in scene $scene."
  }
  return [list [expr {$total / $count}] $count]
}

# Registers of the stripe, as the mean arrival counts them: no macro and no clock gate.
set stripe_registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
    continue
  }
  lappend stripe_registers $pin
}
set partition_clocks [get_pins u_part*/clk]
set partitions [llength $partition_clocks]
if {$partitions != 4} {
  utl::error FLW 112 "Found $partitions partition clock pins, expected 4."
}

# The larger corner's offset counts, with 8 ps of margin for spare cells and later changes of the tree.
# On two trees of release 1.4 the estimate here lay 0.8 and 2.3 ps above the flat block's offset at
# sign-off.
set offset_margin 8
set offset 0.0
foreach {scene view} {slow slow fast fast} {
  set channel [open $::env(PART_VIEWS)/pnc_part_insertion_$view.txt]
  lassign [gets $channel] insertion part_registers
  close $channel
  if {$part_registers == 0} {
    utl::warn FLW 113 "The partition's $view view has an ideal clock and adds no offset."
    continue
  }
  lassign [mean_arrival_ps $stripe_registers $scene] stripe_mean stripe_count
  lassign [mean_arrival_ps $partition_clocks $scene] pin_mean
  set part_count [expr {$partitions * $part_registers}]
  set flat_mean [expr {($stripe_mean * $stripe_count + ($pin_mean + $insertion) * $part_count) \
    / ($stripe_count + $part_count)}]
  set scene_offset [expr {$flat_mean - $stripe_mean}]
  set text "Scene %s: stripe mean %.1f ps over %d registers, partition pins %.1f ps and %.1f ps inside,"
  append text " flat mean %.1f ps, offset %.1f ps"
  utl::info FLW 114 [format $text $scene $stripe_mean $stripe_count $pin_mean $insertion $flat_mean $scene_offset]
  set offset [expr {max($offset, $scene_offset)}]
}
set stripe_output_delay [expr {-round($offset + $offset_margin)}]
set text "Stripe outputs: minimum output delay %d ps, from an offset of %.1f ps and %d ps of margin"
utl::info FLW 115 [format $text $stripe_output_delay $offset $offset_margin]
set stripe_outputs [get_ports {prdata[*] pslverr scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}[at_mean_arrival clk] -min $stripe_output_delay $stripe_outputs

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
