# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 carries the supply pins, on the pitch and offset that the top's M7 straps are drawn to.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(GRID_M5_WIDTH) -spacing $::env(GRID_M5_SPACING) \
  -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -spacing $::env(GRID_M6_SPACING) \
  -pitch $::env(GRID_M6_PITCH) -offset $::env(GRID_M6_OFFSET)

# DEROTATOR GAPS
# Each gap gets a second set of M5 straps halfway between the first, for the multipliers' current.
# A corridor at each macro edge stays open, where the buses climb from M4 to M6 to cross the column.
source $::env(FLOW_ROOT)/columns.tcl
set pitch $::env(GRID_M5_PITCH)
set pair [expr {2 * $::env(GRID_M5_WIDTH) + $::env(GRID_M5_SPACING)}]
set shift [expr {$::env(GRID_M5_OFFSET) + $pitch / 2.0}]
foreach gap $gaps {
  lassign $gap from to
  set left [expr {$from == $core_left ? $from : $from + $::env(GRID_CORRIDOR)}]
  set right [expr {$to == $core_left + $core_width ? $to : $to - $::env(GRID_CORRIDOR)}]
  set first [expr {int(ceil(($left - $core_left - $shift) / $pitch))}]
  set offset [expr {$shift + $first * $pitch}]
  set count [expr {int(floor(($right - $core_left - $offset - $pair) / $pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer M5 -width $::env(GRID_M5_WIDTH) -spacing $::env(GRID_M5_SPACING) \
      -pitch $pitch -offset $offset -number_of_straps $count
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The core's M5 straps cross each macro and land on its M4 supply rails.
define_pdn_grid -name delay_line -voltage_domains CORE -macro -cells fakeram7_256x34 \
  -halo [lrepeat 4 $::env(MACRO_KEEP_OUT)]
add_pdn_connect -grid delay_line -layers {M4 M5} -max_rows 1
