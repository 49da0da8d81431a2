source $::env(FLOW_ROOT)/columns.tcl
set core_bottom [ord::dbu_to_microns [$core yMin]]
set macro_height 42.0

# DELAY-LINE MACROS
# Subband s lives in column s/2, even subbands below and odd ones above. The wrapper's generate index
# in the instance path gives s.
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> subband]} {
    utl::error FLW 2 "Macro $name has no subband index in its path."
  }
  set column [expr {$subband / 2}]
  set x [lindex $column_left $column]
  set y [expr {$core_bottom + $keep_out + ($subband % 2) * $macro_height}]
  set orientation [expr {$column < 2 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr found
}

if {$found != 8} {
  utl::error FLW 3 "Found $found delay-line macros, expected 8."
}
