# FLOORPLAN RECORD
# The tie cells of the constant scan outputs stand on their ports, off the rows, since the tie repair
# puts them there. They go back to the placer, so that the grid check sees only cells on rows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
write_def $::env(RESULTS_DIR)/2_floorplan.def
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# MACRO LEGALITY
# Each partition and register file must be fixed, inside the die, on the manufacturing grid and clear of
# every other macro.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set reasons {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend reasons "not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend reasons "outside the die"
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
