set block [ord::get_db_block]

# Centre of the track nearest to a coordinate, on the tracks that run across an edge.
proc nearest_track {layer_name coordinate across} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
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

proc place_on_edge {name edge y} {
  set die [[ord::get_db_block] getDieArea]
  set x [ord::dbu_to_microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
  place_pin -pin_name $name -layer M4 -location [list $x [nearest_track M4 $y y]] -force_to_die_boundary
}

# Ports of a bus, lowest index first.
proc bus_ports {pattern} {
  set indexed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend indexed [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]
}

# STREAM DATA
# Each bit enters level with the partition pin that it feeds and leaves level with the one that drives
# it, so the 128 bits of each partition run straight across. The mirrored southern copies therefore
# carry subband 0 at their north end.
set part_bits 128
foreach inst [$block getInsts] {
  if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
    continue
  }
  foreach {bus edge} {din_data west dout_data east} {
    for {set bit 0} {$bit < $part_bits} {incr bit} {
      set box [[$inst findITerm "$bus\[$bit\]"] getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_on_edge "$bus\[[expr {$index * $part_bits + $bit}]\]" $edge $y
    }
  }
}

# STRIPE ENDS
# Stream controls, clocks, resets, APB and test enter at the stripe's west end, clk in its middle. Output
# valid and frame leave at its east end. The stripe's edges come from the partition placement.
set west {}
lappend west {*}[bus_ports {scan_in[*]}] scan_en test_mode
lappend west {*}[bus_ports {paddr[*]}] {*}[bus_ports {pwdata[*]}] psel penable pwrite
lappend west pclk presetn din_valid din_frame clk rst_n
lappend west pready pslverr {*}[bus_ports {prdata[*]}]
lappend west {*}[bus_ports {scan_out[*]}]

set step [expr {($stripe_top - $stripe_bottom - 1.0) / [llength $west]}]
set y [expr {$stripe_bottom + 0.5 + $step / 2.0}]
foreach name $west {
  place_on_edge $name west $y
  set y [expr {$y + $step}]
}

set middle [expr {($stripe_bottom + $stripe_top) / 2.0}]
place_on_edge dout_valid east [expr {$middle - 0.5}]
place_on_edge dout_frame east [expr {$middle + 0.5}]

# Every port must have a place by now.
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 24 "Port [get_full_name $port] has no place on an edge."
  }
}
