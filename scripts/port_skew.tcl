set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set limit_ps $::env(LIMIT_PS)

# BOTH LEVELS
source [file dirname [info script]]/flat_block.tcl
set partitions [read_flat_block $platform $corner]

# ARRIVALS
# Midway between early and late, in ps, at every register on clk, macros and clock gates aside.
proc clock_at {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set arrivals [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|fake)} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [clock_at $pin]
  if {$arrival ne ""} {
    dict set arrivals [get_full_name $cell] $arrival
  }
}
set values [dict values $arrivals]
if {[llength $values] == 0} {
  error "No register on clk has an arrival."
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# PORT REGISTERS
# The stripe's at the top's stream ports and at the partitions' pins, and each partition's at its own pins.
proc registers_of {pins} {
  set cells {}
  foreach pin [concat [get_fanout -from $pins -endpoints_only -flat] [get_fanin -to $pins -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

# Clock, reset and test pins reach every register and are left out.
proc data_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {![regexp {/(clk|rst_n|scan_en|scan_in|scan_out|test_mode)(\[|$)} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set places [dict create]
set stripe_pins [get_ports {din_valid din_frame dout_valid dout_frame}]
foreach partition $partitions {
  lappend stripe_pins {*}[data_pins $partition]
}
foreach cell [registers_of $stripe_pins] {
  if {![string match u_part* $cell]} {
    dict lappend places stripe $cell
  }
}
foreach partition $partitions {
  foreach cell [registers_of [data_pins $partition]] {
    if {[string match $partition.* $cell] || [string match $partition/* $cell]} {
      dict lappend places $partition $cell
    }
  }
}

# REPORT
set report [open $::env(OUT)/port_skew_$corner.rpt w]
puts $report [format "corner %s registers %d mean_ps %.1f limit_ps %s" $corner [llength $values] $mean $limit_ps]
puts $report "place port_registers insertion_ps earliest_ps latest_ps worst_off_mean_ps worst_register"
set misses 0
foreach place [concat stripe $partitions] {
  set times {}
  set worst 0.0
  set worst_cell ""
  foreach cell [expr {[dict exists $places $place] ? [dict get $places $place] : {}}] {
    if {![dict exists $arrivals $cell]} {
      continue
    }
    set arrival [dict get $arrivals $cell]
    lappend times $arrival
    if {abs($arrival - $mean) >= $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_cell $cell
    }
  }
  if {[llength $times] == 0} {
    puts $report "$place 0 - - - - none"
    incr misses
    continue
  }
  set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s %d %.1f %.1f %.1f %.1f %s" $place [llength $times] $insertion \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst $worst_cell]
  if {$worst > $limit_ps} {
    incr misses
  }
}
puts $report "misses $misses"
close $report

set channel [open $::env(OUT)/port_skew_$corner.rpt]
puts [read $channel]
close $channel
if {$misses > 0} {
  error "Port registers of $misses places lie more than $limit_ps ps from the mean arrival at $corner."
}
