source $::env(FLOW_ROOT)/columns.tcl
set core_bottom [ord::dbu_to_microns [$core yMin]]
set macro_height 42.0

# DELAY-LINE MACROS
# Subband s lives in column s/2, even subbands below and odd ones above. The wrapper's generate index
# in the instance path gives s.
#
# Stacked unmirrored, the upper macro's rd_out[0] lies 48 nm above the lower macro's obstruction, where
# M4 asks 72 nm beside wide metal, and its wire broke spacing in every column. The upper macro is
# therefore mirrored about x, which puts its clock pin, 0.6 um in, at the seam. The two obstructions
# then need the same 72 nm between them, which also puts the mirrored pins on M4 tracks, so the upper
# macro keeps 1.128 um from the north core edge.
set seam $::env(MACRO_SEAM)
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
  set upper [expr {$subband % 2}]
  set y [expr {$core_bottom + $keep_out + $upper * ($macro_height + $seam)}]
  set orientation [lindex [expr {$column < 2 ? {R0 MX} : {MY R180}}] $upper]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr found
}

if {$found != 8} {
  utl::error FLW 3 "Found $found delay-line macros, expected 8."
}
