# CLOCK TREE REPORT
# For each corner, the arrival at every register clock pin, midway between early and late: mean (the
# insertion delay that the top balances against), spread, the port registers' worst distance from the
# mean, the macros' arrivals and the worst clock slew at a register.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc port_registers {} {
  set registers {}
  set ends [get_fanout -from [get_ports {din_* srf_* cfg_* rst_n}] -endpoints_only -flat]
  set starts [get_fanin -to [get_ports {dout_* pil_* sts_*}] -startpoints_only -flat]
  foreach pin [concat $ends $starts] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
      lappend registers [get_full_name $cell]
    }
  }
  return [lsort -unique $registers]
}

proc report_clock_tree {stem} {
  set report [open $::env(REPORTS_DIR)/$stem.rpt w]
  set pins [all_registers -edge_triggered -clock_pins]
  set port_cells [port_registers]
  puts $report "corner registers mean_ps min_ps max_ps spread_ps port_registers port_worst_off_mean_ps worst_clock_slew_ps"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    set macros {}
    set worst_slew 0.0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros [list [get_full_name $cell] $arrival [get_property $pin slew_max]]
        continue
      }
      dict set arrivals [get_full_name $cell] $arrival
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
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
    puts $report [format "%s %d %.1f %.1f %.1f %.1f %d %.1f %.1f" $corner [llength $values] $mean $low $high \
      [expr {$high - $low}] $counted $worst_port $worst_slew]
    foreach macro $macros {
      lassign $macro name arrival slew
      puts $report [format "  macro %s %s %.1f (%+.1f from the mean), slew %.1f" $corner $name $arrival \
        [expr {$arrival - $mean}] $slew]
    }
  }
  close $report
  set channel [open $::env(REPORTS_DIR)/$stem.rpt]
  puts [read $channel]
  close $channel
}
