set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

# Centre of the track nearest to a coordinate, on the tracks that run across an edge.
proc nearest_track {layer_name coordinate across} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$across eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [ord::microns_to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Ports of a bus, lowest index first.
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  set indexed {}
  foreach port $ports {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend indexed [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]
}

# Spreads the named ports evenly over one stretch of an edge.
proc place_spread {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      set x [expr {$edge eq "west" ? 0.0 : $width}]
      set y [nearest_track $layer $position y]
    } else {
      set x [nearest_track $layer $position x]
      set y 0.0
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# WEST AND EAST DATA
# Subband 0 sits at the south end, so each symbol enters and leaves level with its own slices.
place_spread [bus_ports {din_data[*]}] M4 west 1.2 [expr {$height - 1.2}]
place_spread [bus_ports {dout_data[*]}] M4 east 1.2 [expr {$height - 1.2}]

# SOUTH EDGE
# Pins stand in the logic gaps only, since the macro columns block M1 to M4 above the edge.
set south {}
lappend south clk rst_n scan_en test_mode
lappend south din_valid din_frame cfg_bypass {*}[bus_ports {cfg_pilot[*]}]
lappend south pil_valid {*}[bus_ports {pil_phasor[*]}]
lappend south srf_valid {*}[bus_ports {srf_index[*]}] {*}[bus_ports {srf_point[*]}]
lappend south {*}[bus_ports {sts_parity_count[*]}]

set placed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match din_data* $name] && ![string match dout_data* $name] && ![regexp {^scan_(in|out)\[} $name] \
    && $name ni $south} {
    utl::error FLW 1 "Port $name has no place on the south edge."
  }
}

# The gaps are those of the macro plan in macros.tcl, which shares this arithmetic. Chain i is stitched
# through the i-th strip of flops from the west, so its scan_in and scan_out stand in gap i. Leaving them
# all in the west gap ran chain 3's ends along the south edge under the middle columns, where global
# routing overflowed by two tracks.
source $::env(FLOW_ROOT)/columns.tcl
set per_gap [expr {int(ceil([llength $south] / double([llength $gaps])))}]
set first 0
set index 0
foreach gap $gaps {
  lassign $gap from to
  set names [lrange $south $first [expr {$first + $per_gap - 1}]]
  if {$index == 0} {
    set names [linsert $names 4 "scan_in\[$index\]" "scan_out\[$index\]"]
  } else {
    set names [linsert $names 0 "scan_in\[$index\]" "scan_out\[$index\]"]
  }
  place_spread $names M3 south [expr {$from + 0.5}] [expr {$to - 0.5}]
  incr first $per_gap
  incr index
}
