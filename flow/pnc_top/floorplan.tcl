set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set side $::env(SIDE_MARGIN)
set channel $::env(CHANNEL)
set stripe_height $::env(STRIPE_HEIGHT)

# PARTITIONS
# u_part0 is at the north edge and u_part3 at the south. The northern copies stand R0 and the southern
# ones MX, so that every copy turns its interface edge to the stripe.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pnc_part"} {
    if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
      utl::error FLW 20 "Partition [$inst getName] has no index in its name."
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 4} {
  utl::error FLW 21 "Found [dict size $partitions] partitions, expected 4."
}

set part_master [[dict get $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set expected_height [expr {4 * $part_height + 4 * $channel + $stripe_height}]
if {abs($expected_height - $die_height) > 0.001 || abs($part_width + 2 * $side - $die_width) > 0.001} {
  utl::error FLW 22 "Die $die_width x $die_height um does not fit partitions of $part_width x $part_height um."
}

set stripe_bottom [expr {2 * $part_height + 2 * $channel}]
set stripe_top [expr {$stripe_bottom + $stripe_height}]
set part_bottom [dict create \
  0 [expr {$die_height - $part_height}] \
  1 [expr {$stripe_top + $channel}] \
  2 [expr {$part_height + $channel}] \
  3 0.0]

dict for {index inst} $partitions {
  set orientation [expr {$index < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $side [dict get $part_bottom $index]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 23 [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

source $::env(FLOW_ROOT)/pins.tcl
