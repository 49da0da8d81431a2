set block [ord::get_db_block]
set part_height [ord::dbu_to_microns [[[ord::get_db] findMaster pnc_part] getHeight]]
set stripe_bottom [expr {2 * $part_height + 2 * $::env(CHANNEL)}]
set stripe_middle [expr {$stripe_bottom + $::env(STRIPE_HEIGHT) / 2.0}]
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]

# Lower multiple of 0.432 um, which holds whole sites and M5 tracks.
proc on_grid {value} {
  return [expr {floor($value / 0.432 + 1e-6) * 0.432}]
}

# HISTORY REGISTER FILES
# The two halves of the pair stand in the middle of the stripe and face each other across a gap that
# holds the history's read registers, slot select and the hold buffers on their inputs. Half 0 is
# mirrored so that its pins face east, half 1 keeps its pins on the west edge.
set gap 12.96
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_32x46"} {
    continue
  }
  if {![regexp {g_half\\?\[(\d)} [$inst getName] -> half]} {
    utl::error FLW 30 "Register file [$inst getName] has no half index in its path."
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$stripe_bottom + [on_grid [expr {$stripe_middle - $stripe_bottom - $height / 2.0}]]}]
  if {$half == 0} {
    set x [on_grid [expr {$die_middle - $gap / 2.0 - $width}]]
    set orientation MY
  } else {
    set x [on_grid [expr {$die_middle + $gap / 2.0}]]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr found
}

if {$found != 2} {
  utl::error FLW 31 "Found $found register files, expected 2."
}
