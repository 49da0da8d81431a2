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

# VIAS AT THE PIN EDGE
# A macro's signal pins lie on M4 in its outer 24 nm at the pin edge, and its supply rails start 24 nm
# further in. Where an M5 strap crosses a macro within 0.1 um of that edge, the via onto the rail's end
# leaves 29 nm to the wire on the pin, against 40 nm along an M4 track (M4.S.2). On the 1.3 outline a
# VDD strap crossed column 2 there. Such vias are removed, and the strap's other crossings feed the rails.
set edge_band [ord::microns_to_dbu 0.1]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  lappend pin_edges [list $edge [$box yMin] [$box yMax]]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      foreach box [$shape getViaBoxes] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        foreach pin_edge $pin_edges {
          lassign $pin_edge edge bottom top
          if {[$box yMin] >= $bottom && [$box yMax] <= $top
              && min(abs([$box xMin] - $edge), abs([$box xMax] - $edge)) < $edge_band} {
            odb::dbSBox_destroy $shape
            incr removed
            break
          }
        }
        break
      }
    }
  }
}
utl::info FLW 61 "Removed $removed supply vias within 0.1 um of a macro's pin edge."

source $::env(FLOW_ROOT)/save_floorplan.tcl
