# MACRO CLOCK PINS
# Each macro's clock pin gets a buffer of its own, beside the nearest leaf buffer of the ungated
# register tree and driven from the same net, so that the macro is clocked at the same level as the
# registers around it. Its pin takes 25 fF, which on a leaf net of 35 registers lifted their clock
# slew to 67 ps at SS.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set root [[$block findBTerm clk] getNet]
set leaves {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* $master_name]} {
      incr registers
    }
  }
  if {$registers > 0 && $net ne $root} {
    lappend leaves $net
  }
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst original
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_centre $iterm] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 61 "No register leaf net for [$inst getName]."
  }
  lassign $best leaf distance
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clock_macro_$count
  incr count
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 62 [format "%s clocked by %s_buffer beside %s, %.1f um from the pin" [$inst getName] $name \
    [$leaf_buffer getName] [ord::dbu_to_microns $distance]]
}

# CLOCK BUFFERS OUT OF THE CORRIDORS
# The grid leaves its second set of M5 straps out of the corridor at each macro edge. A BUFx12f of the
# tree placed there, with hold buffers beside it, dropped 3.75 mV on VSS at 833 ps (0.536%, against
# 0.5%), so tree buffers in a corridor move just past it, into the fully strapped part of the gap.
source $::env(FLOW_ROOT)/columns.tcl
set corridors {}
foreach gap $gaps {
  lassign $gap from to
  if {$from != $core_left} {
    lappend corridors [list $from [expr {$from + $::env(GRID_CORRIDOR)}] right]
  }
  if {$to != $core_left + $core_width} {
    lappend corridors [list [expr {$to - $::env(GRID_CORRIDOR)}] $to left]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_macro_)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  foreach corridor $corridors {
    lassign $corridor left right side
    if {$x1 > $left && $x0 < $right} {
      set x [expr {$side eq "right" ? $right : $left - ($x1 - $x0)}]
      $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
      incr moved
      break
    }
  }
}
utl::info FLW 63 "Clock buffers moved out of the macro corridors: $moved"

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_ROOT)/clock_report.tcl
report_clock_tree 4_1_tree_before_repair

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 4_1_tree

# CLOCK TREE RECORD
write_def $::env(RESULTS_DIR)/4_cts.def
set summary [open $::env(REPORTS_DIR)/4_1_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary "instances [llength [$block getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $::env(REPORTS_DIR)/4_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/4_1_hold_paths.rpt
