# M4 LINE ENDS AT SUPPLY VIAS
# The kit's deck keeps M4 shapes 40 nm apart along the track (M4.S.2), a rule that the router's
# technology file does not carry. In release 1.3 one signal wire ended 29 nm from the M4 pad of a supply
# via stack from M2 to M5. Each signal net that comes that close to a pad loses its wire and is routed
# again, with the pad grown by 40 nm along the track as an M4 obstruction, which is then removed.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set spacing [ord::microns_to_dbu 0.040]
set row [ord::microns_to_dbu 0.27]

proc supply_pads {block m4 row} {
  set pads [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $m4} {
            dict lappend pads [expr {[$shape yMin] / $row}] \
              [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  return $pads
}

proc close_ends {block m4 row spacing pads} {
  set found [dict create]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m4} {
        continue
      }
      set bin [expr {[$shape yMin] / $row}]
      foreach key [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
        if {![dict exists $pads $key]} {
          continue
        }
        foreach pad [dict get $pads $key] {
          lassign $pad x0 y0 x1 y1
          if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
            continue
          }
          set gap [expr {max($x0 - [$shape xMax], [$shape xMin] - $x1)}]
          if {$gap > 0 && $gap < $spacing} {
            dict lappend found $net $pad
          }
        }
      }
    }
  }
  return $found
}

set pads [supply_pads $block $m4 $row]
set close [close_ends $block $m4 $row $spacing $pads]
utl::info FLW 70 "Signal nets with an M4 end closer than 40 nm to a supply via pad: [dict size $close]"

if {[dict size $close] > 0} {
  set obstructions {}
  dict for {net net_pads} $close {
    utl::info FLW 71 "Routing [$net getName] again"
    odb::dbWire_destroy [$net getWire]
    foreach pad [lsort -unique $net_pads] {
      lassign $pad x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $m4 \
        [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
    }
  }
  detailed_route {*}$::all_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [close_ends $block $m4 $row $spacing $pads]
  if {[dict size $left] > 0} {
    utl::error FLW 72 "Still closer than 40 nm to a supply via pad after routing again: [lmap net [dict keys $left] {$net getName}]"
  }
}
