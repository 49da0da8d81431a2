# Writes the worst late paths of a corner as a table: slack, logic depth, start, end and the units of
# both ends. The unit is the first level of an instance path, or the partition or port at a boundary.
proc write_path_table {file corner count} {
  set table [open $file w]
  puts $table [format "%-9s %5s  %-16s %-16s  %s -> %s" slack_ps depth from_unit to_unit startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack -scenes $corner] {
    set points [get_property $path_end points]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set depth [expr {[llength [lsort -unique $cells]] - 2}]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    puts $table [format "%-9.1f %5d  %-16s %-16s  %s -> %s" \
      [get_property $path_end slack] $depth [unit_of $start] [unit_of $end] $start $end]
  }
  close $table
}

proc unit_of {pin_name} {
  if {[regexp {^(u_[a-z_0-9]+)[./]} $pin_name -> unit]} {
    return $unit
  }
  if {[string first / $pin_name] < 0} {
    return port
  }
  return glue
}
