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
# Column c and row r count from the south-west bump. Each pad is a 16 um square of M9 on its rail, with
# V8 arrays down to every M8 strap of that rail that lies wholly under it.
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
set via_step [ord::microns_to_dbu [expr {2 * $::env(GRID_M9_WIDTH)}]]

set bumps {}
for {set column 0} {$column < $::env(BUMP_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(BUMP_ROWS)} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set x [ord::microns_to_dbu [expr {$first_x + $column * $pitch}]]
    set y [ord::microns_to_dbu [expr {$first_y + $row * $pitch}]]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE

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
        for {set via_x [expr {$x - $half + $via_step}]} {$via_x <= $x + $half - $via_step} {incr via_x $via_step} {
          odb::dbSBox_create $wire $strap_via $via_x $centre STRIPE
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

set plan [open $::env(REPORTS_DIR)/bumps.txt w]
puts $plan "column row net x_um y_um m8_straps"
foreach bump $bumps {
  puts $plan [join $bump " "]
}
close $plan
utl::info FLW 52 "Bumps drawn: [llength $bumps]"

source $::env(FLOW_ROOT)/save_floorplan.tcl
