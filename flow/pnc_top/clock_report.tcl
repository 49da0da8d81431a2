# CLOCK TREE REPORT
# Arrivals are taken midway between early and late, in ps. A partition's registers are reached at its
# clock pin's arrival plus its own insertion delay, which the views' session measured.
proc clock_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc partition_insertion {scene} {
  set channel [open $::env(PART_VIEWS)/pnc_part_insertion_$scene.txt]
  set insertion [lindex [read $channel] 0]
  close $channel
  return $insertion
}

# Clock pins of the stripe's registers on clk, macros and clock gates aside.
proc stripe_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers at the stripe's ports and at the partitions' pins.
proc stripe_port_registers {} {
  set registers {}
  set inputs [concat [get_ports {din_valid din_frame rst_n}] [get_pins {u_part*/pil_* u_part*/sts_*}]]
  set outputs [concat [get_ports {dout_valid dout_frame}] \
    [get_pins {u_part*/srf_* u_part*/cfg_* u_part*/din_valid u_part*/din_frame u_part*/rst_n}]]
  set ends [get_fanout -from $inputs -endpoints_only -flat]
  set starts [get_fanin -to $outputs -startpoints_only -flat]
  foreach pin [concat $ends $starts] {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
      continue
    }
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend registers [get_full_name $cell]
    }
  }
  return [lsort -unique $registers]
}

# {scene {stripe mean, partition pin arrivals}} for the balance and the report.
proc clock_balance {scene} {
  set arrivals {}
  foreach pin [stripe_clock_pins] {
    set arrival [clock_at $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set partitions {}
  foreach pin [get_pins u_part*/clk] {
    dict set partitions [get_full_name $pin] [clock_at $pin $scene]
  }
  return [list [mean_of $arrivals] $partitions]
}

proc report_clock_tree {stem} {
  set report [open $::env(REPORTS_DIR)/$stem.rpt w]
  set port_cells [stripe_port_registers]
  puts $report "corner place registers mean_ps min_ps max_ps spread_ps port_registers port_worst_off_mean_ps worst_clock_slew_ps"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals [dict create]
    set worst_slew 0.0
    foreach pin [stripe_clock_pins] {
      set arrival [clock_at $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set values [dict values $arrivals]
    set mean [mean_of $values]
    set worst_port 0.0
    set counted 0
    foreach cell $port_cells {
      if {[dict exists $arrivals $cell]} {
        set off [expr {abs([dict get $arrivals $cell] - $mean)}]
        if {$off > $worst_port} {
          set worst_port $off
        }
        incr counted
      }
    }
    puts $report [format "%s stripe %d %.1f %.1f %.1f %.1f %d %.1f %.1f" $corner [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $counted $worst_port $worst_slew]

    # A partition's registers sit at its pin's arrival plus its own insertion delay.
    set insertion [partition_insertion $corner]
    foreach pin [get_pins u_part*/clk] {
      set arrival [clock_at $pin $corner]
      puts $report [format "%s %s pin %.1f registers %.1f (%+.1f from the stripe's mean) slew %.1f" $corner \
        [get_full_name [get_cells -of_objects $pin]] $arrival [expr {$arrival + $insertion}] \
        [expr {$arrival + $insertion - $mean}] [get_property $pin slew_max]]
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "name =~ *clk"] {
      set arrival [clock_at $pin $corner]
      if {$arrival ne ""} {
        puts $report [format "%s %s %.1f (%+.1f from the stripe's mean)" $corner [get_full_name $pin] $arrival \
          [expr {$arrival - $mean}]]
      }
    }
  }
  close $report
  set channel [open $::env(REPORTS_DIR)/$stem.rpt]
  puts [read $channel]
  close $channel
}
