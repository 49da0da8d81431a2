# FLOORPLAN RECORD
write_def $::env(RESULTS_DIR)/2_floorplan.def
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# MACRO LEGALITY
# Each macro must be fixed, inside the core, on the manufacturing grid and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set reasons {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend reasons "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend reasons "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend reasons "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend reasons "overlaps [$other getName]"
    }
  }
  if {[llength $reasons]} {
    puts "Macro [$macro getName] is illegal: [join $reasons {, }]"
    incr illegal
  }
}
puts "Macros checked: [llength $macros], illegal: $illegal"
