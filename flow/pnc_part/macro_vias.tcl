# MACRO RAIL VIAS
# The macros' M4 supply rails are 96 nm tall, and the grid's M4 to M5 vias take the rail's height for
# their M4 enclosure. M4 may not be an even multiple of its 24 nm minimum tall (rule M4.W.3), so each
# such via is replaced by one whose M4 enclosure is 72 nm, centred inside the rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set minimum [$m4 getWidth]
set replaced 0
foreach via [$block getVias] {
  set boxes [$via getBoxes]
  set tall {}
  foreach box $boxes {
    if {[$box getTechLayer] eq $m4} {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height % (2 * $minimum) == 0} {
        set tall $box
      }
    }
  }
  if {$tall eq ""} {
    continue
  }
  set height [expr {[$tall yMax] - [$tall yMin] - $minimum}]
  set low [expr {([$tall yMax] + [$tall yMin] - $height) / 2}]
  set shorter [odb::dbVia_create $block "[$via getName]_odd"]
  foreach box $boxes {
    if {$box eq $tall} {
      odb::dbBox_create $shorter $m4 [$box xMin] $low [$box xMax] [expr {$low + $height}]
    } else {
      odb::dbBox_create $shorter [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape getBlockVia] eq $via} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $shorter $x $y [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
          incr replaced
        }
      }
    }
  }
}
utl::info FLW 60 "Replaced $replaced macro rail vias with odd-height M4 enclosures."

source $::env(FLOW_ROOT)/save_floorplan.tcl
