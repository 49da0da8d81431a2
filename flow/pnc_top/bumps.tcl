set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# CORRIDORS OPEN
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# BUMP PADS
# Column c and row r count from the south-west bump. Each pad is 16 um tall and 14 um wide on its rail,
# drawn as five M9 strips 2 um wide and 1 um apart, since M9 may be 2 um wide at most (M9.W.5, seen by the deck
# on the solid pads). Each strip has a V8 array down to every M8 strap of that rail that lies wholly
# under the pad. The strips stand 3 um apart from the pad's centre, so the centre and the points 6 um
# out, which sign-off takes as the bump's contact, lie on metal.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set pitch $::env(BUMP_PITCH)
set half [ord::microns_to_dbu [expr {$::env(BUMP_PAD) / 2.0}]]
set first_x [expr {$die_width / 2.0 - ($::env(BUMP_COLUMNS) - 1) * $pitch / 2.0}]
set first_y [expr {$die_height / 2.0 - ($::env(BUMP_ROWS) - 1) * $pitch / 2.0}]

# The grid's own M8 to M9 array, which fits a crossing of two straps, serves under the pads too.
set strap_via ""
foreach via [$block getVias] {
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  if {"M8" in $layers && "M9" in $layers} {
    set strap_via $via
    break
  }
}
if {$strap_via eq ""} {
  utl::error FLW 50 "The grid has no M8 to M9 via to copy under the pads."
}
set strip_half [ord::microns_to_dbu [expr {$::env(GRID_M9_WIDTH) / 2.0}]]
set strip_offsets [lmap offset {-6.0 -3.0 0.0 3.0 6.0} {ord::microns_to_dbu $offset}]

set bumps {}
for {set column 0} {$column < $::env(BUMP_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(BUMP_ROWS)} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set x [ord::microns_to_dbu [expr {$first_x + $column * $pitch}]]
    set y [ord::microns_to_dbu [expr {$first_y + $row * $pitch}]]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach offset $strip_offsets {
      odb::dbSBox_create $wire $m9 [expr {$x + $offset - $strip_half}] [expr {$y - $half}] \
        [expr {$x + $offset + $strip_half}] [expr {$y + $half}] STRIPE
    }

    set straps 0
    foreach strap_wire [$net getSWires] {
      foreach box [$strap_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
          continue
        }
        if {[$box yMin] < $y - $half || [$box yMax] > $y + $half} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach offset $strip_offsets {
          odb::dbSBox_create $wire $strap_via [expr {$x + $offset}] $centre STRIPE
        }
        incr straps
      }
    }
    if {$straps == 0} {
      utl::error FLW 51 "Bump $column,$row on $net_name lands on no M8 strap."
    }
    lappend bumps [list $column $row $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $straps]
  }
}

# COLUMN STRAPS
# Between two pads of a bump column the pad's strips run on towards the next pad, VDD's at -6, 0 and
# 6 um and VSS's at -3 and 3 um, each from its own pad to 1 um short of the other, with V8 arrays to
# every M8 strap of its rail beneath. Without them the column carried no M9 between its pads, and the
# register files, which stand in the middle column halfway between two pads, read 12.3 mV of VDD drop.
proc strap_vias {wire net m8 strap_via x from to} {
  foreach strap_wire [$net getSWires] {
    foreach box [$strap_wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box yMin] < $from || [$box yMax] > $to} {
        continue
      }
      odb::dbSBox_create $wire $strap_via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
    }
  }
}

set gap [ord::microns_to_dbu 1.0]
set offsets_by_net [dict create \
  VDD [lmap offset {-6.0 0.0 6.0} {ord::microns_to_dbu $offset}] \
  VSS [lmap offset {-3.0 3.0} {ord::microns_to_dbu $offset}]]
set column_straps 0
for {set column 0} {$column < $::env(BUMP_COLUMNS)} {incr column} {
  set x [ord::microns_to_dbu [expr {$first_x + $column * $pitch}]]
  for {set row 0} {$row < $::env(BUMP_ROWS) - 1} {incr row} {
    set lower_y [ord::microns_to_dbu [expr {$first_y + $row * $pitch}]]
    set upper_y [ord::microns_to_dbu [expr {$first_y + ($row + 1) * $pitch}]]
    set lower_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set wire [odb::dbSWire_create $net ROUTED]
      if {$net_name eq $lower_net} {
        set from [expr {$lower_y + $half}]
        set to [expr {$upper_y - $half - $gap}]
      } else {
        set from [expr {$lower_y + $half + $gap}]
        set to [expr {$upper_y - $half}]
      }
      foreach offset [dict get $offsets_by_net $net_name] {
        odb::dbSBox_create $wire $m9 [expr {$x + $offset - $strip_half}] $from \
          [expr {$x + $offset + $strip_half}] $to STRIPE
        strap_vias $wire $net $m8 $strap_via [expr {$x + $offset}] $from $to
        incr column_straps
      }
    }
  }
}
utl::info FLW 53 "Column straps drawn between pads: $column_straps"

set plan [open $::env(REPORTS_DIR)/bumps.txt w]
puts $plan "column row net x_um y_um m8_straps"
foreach bump $bumps {
  puts $plan [join $bump " "]
}
close $plan
utl::info FLW 52 "Bumps drawn: [llength $bumps]"

source $::env(FLOW_ROOT)/save_floorplan.tcl
