# SPARE CELLS
# Groups of tied spare cells for ECOs on metal alone, made after global placement and scan stitching and
# legalized later with every other cell. Each level's configuration gives the kit (SPARE_KIT, pairs of
# cell and count, LVT), the base grid (SPARE_COLUMNS and SPARE_ROWS in um), the name prefixes whose
# cells' centre gets extra groups (SPARE_CENTRES) and the offsets along x of the groups at each centre
# (SPARE_CENTRE_OFFSETS).
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour _ASAP7_75t_L
set ::row_height [expr {round(0.27 * $dbu)}]
set ::site_width [expr {round(0.054 * $dbu)}]


# BLOCKED AREAS
# Macros and their row halo, in database units. The flow does not pass its own halo variables to this
# stage, so the configuration repeats them.
set halo_x [expr {round($::env(SPARE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(SPARE_HALO_Y) * $dbu)}]
set ::blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set ::core [$block getCoreArea]

# SPARE_EDGE (um) keeps groups out of a band along the core's west and east edges.
set ::edge [expr {[info exists ::env(SPARE_EDGE)] && $::env(SPARE_EDGE) ne "" ? round($::env(SPARE_EDGE) * $dbu) : 0}]

# A point on a macro or its halo moves sideways to the nearer free edge, then into the core and out of
# the edge bands.
proc free_point {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {($x - $x0 < $x1 - $x) ? $x0 - $::group_width / 2 : $x1 + $::group_width / 2}]
    }
  }
  set x [expr {max([$::core xMin] + $::edge + $::group_width / 2, min([$::core xMax] - $::edge - $::group_width / 2, $x))}]
  set y [expr {max([$::core yMin] + $::row_height, min([$::core yMax] - 2 * $::row_height, $y))}]
  return [list $x $y]
}

# PLACEMENT REGIONS
# Where a level keeps its logic in placement regions, the placer keeps every other cell out of them, so a
# spare joins the region that holds its group's point.
set ::regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend ::regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_group {x y} {
  foreach entry $::regions {
    lassign $entry group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return ""
}

# GROUP POINTS
# The database keeps the netlist's escapes in names, which the prefixes leave out.
set points {}
foreach column $::env(SPARE_COLUMNS) {
  foreach row $::env(SPARE_ROWS) {
    lappend points [list base [expr {round($column * $dbu)}] [expr {round($row * $dbu)}]]
  }
}
set offsets [expr {[info exists ::env(SPARE_CENTRE_OFFSETS)] ? $::env(SPARE_CENTRE_OFFSETS) : 0}]
foreach prefix $::env(SPARE_CENTRES) {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 120 "Spare centre $prefix matches no cell."
  }
  foreach offset $offsets {
    lappend points [list $prefix [expr {round($sum_x / $count + $offset * $dbu)}] [expr {round($sum_y / $count)}]]
  }
}

# KIT
set kit {}
foreach {cell count} $::env(SPARE_KIT) {
  set master [$database findMaster $cell$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 121 "Spare cell $cell$flavour is not in the libraries."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend kit [list $master "[string tolower [regsub {x[0-9p]+$} $cell {}]]_$index"]
  }
}
set tie_master [$database findMaster TIELOx1$flavour]

# A group stands in two rows, each half the kit's width.
set kit_width [$tie_master getWidth]
foreach entry $kit {
  set kit_width [expr {$kit_width + [[lindex $entry 0] getWidth]}]
}
set ::group_width [expr {($kit_width + 1) / 2}]

# Rows are 0.27 um apart and alternate N and FS from the core's lower edge.
proc place_cell {inst x y} {
  set row [expr {($y - [$::core yMin]) / $::row_height}]
  set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {[$::core yMin] + $row * $::row_height}]
  $inst setPlacementStatus PLACED
}

# GROUPS
set group 0
set report [open $::env(REPORTS_DIR)/3_3_spares.rpt w]
puts $report "group centre x_um y_um cells region"
foreach point $points {
  lassign $point source x y
  lassign [free_point $x $y] x y
  set name [format spare_group%02d $group]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie_low]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach entry $kit {
    lassign $entry master suffix
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  set region [region_group $x $y]
  if {$region ne ""} {
    foreach inst $cells {
      $region addInst $inst
    }
  }

  # Two rows around the point, left to right.
  set half [expr {[llength $cells] / 2}]
  set cursor(0) [expr {$x - $::group_width / 2}]
  set cursor(1) $cursor(0)
  set index 0
  foreach inst $cells {
    set lane [expr {$index < $half ? 0 : 1}]
    place_cell $inst $cursor($lane) [expr {$y + $lane * $::row_height}]
    set cursor($lane) [expr {$cursor($lane) + [[$inst getMaster] getWidth]}]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  $low setDoNotTouch 1
  puts $report [format "%s %s %.2f %.2f %d %s" $name $source [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $cells] [expr {$region eq "" ? "-" : [$region getName]}]]
  incr group
}
close $report
utl::info FLW 122 "Spare groups: $group, cells: [expr {$group * ([llength $kit] + 1)}]."
