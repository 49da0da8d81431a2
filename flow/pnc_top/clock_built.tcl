set block [ord::get_db_block]
set database [ord::get_db]
source $::env(FLOW_ROOT)/clock_report.tcl

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer is named after its output net, with _buffer behind.
proc add_buffer {master name x y input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# GATED BRANCH ROOTS
# The tree builder puts the root buffer of each gated branch amid the branch's leaves, 10 to 20 um from
# its clock gate. The gates are ICGx1, which drove that wire and the buffer's 2.3 fF with 50 to 63 ps at
# SS. A larger gate would do it, but the scan shift simulation models ICGx1 alone, so each root buffer
# moves beside its gate, and the detailed placement below settles it. There they see 31 to 34 ps.
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set box [$gate getBBox]
  [lindex $loads 0] setLocation [$box xMax] [$box yMin]
  incr moved
}
utl::info FLW 100 "Root buffers moved beside their clock gates: $moved"

# REGISTER FILE CLOCK PINS
# Each register file clock pin gets a buffer of its own at the pin, driven from the same net as the
# nearest leaf buffer of the ungated register tree, so that it is clocked at the level of the registers
# around it. One buffer for both pins of a register file left 73 ps of slew at SS.
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
set pending [list $clock_root]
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
  if {$registers > 0 && $net ne $clock_root} {
    lappend leaves $net
  }
}

set register_file_buffer [$database findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach pin $::register_file_clock_pins {
  set inst [$pin getInst]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_centre $iterm] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list [$iterm getInst] $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 91 "No register leaf net for [$inst getName]."
  }
  lassign $best leaf_buffer distance
  add_buffer $register_file_buffer clock_register_file_$count $pin_x $pin_y [[$leaf_buffer findITerm A] getNet] \
    [list $pin]
  utl::info FLW 92 [format "%s/%s clocked by clock_register_file_%d, fed beside %s, %.1f um away" \
    [$inst getName] [[$pin getMTerm] getName] $count [$leaf_buffer getName] [ord::dbu_to_microns $distance]]
  incr count
}

# Moves every load of a net, but those of the skipped instance, below a new buffer.
proc push_down {net master name skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $skip} {
      lappend loads $iterm
    }
  }
  lassign [pin_centre [lindex $loads 0]] x y
  return [add_buffer $master $name $x $y $net $loads]
}

proc pull_up {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# PARTITION BRANCH
# A root buffer at the clock port feeds one buffer for each partition at the stripe's edge, under the
# west corridor, and that feeds a buffer in the channel in front of the partition, which drives its pin.
# The outer partitions' nets climb over the inner ones in the corridor on M7. The inner partitions' edge
# buffers are sized so that all four pins see the same arrival.
set die [$block getDieArea]
set part_height [ord::dbu_to_microns [[$database findMaster pnc_part] getHeight]]
set channel $::env(CHANNEL)
set stripe_bottom [expr {2 * $part_height + 2 * $channel}]
set stripe_top [expr {$stripe_bottom + $::env(STRIPE_HEIGHT)}]
set columns_file [open $::env(PART_VIEWS)/pnc_part_columns.txt]
set columns [read $columns_file]
close $columns_file
lassign [lindex $columns 0] column_from column_to
set corridor_x [ord::microns_to_dbu [expr {$::env(SIDE_MARGIN) + ($column_from + $column_to) / 2.0}]]

set branch_master [$database findMaster BUFx12f_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [add_buffer $branch_master clock_partition_root [expr {[$port_box xMin] + [ord::microns_to_dbu 1.0]}] \
  [$port_box yMin] $clock_root {}]
set partition_root_net [[$root findITerm Y] getNet]

set inner_edges {}
foreach pin $::partition_clock_pins {
  set name [[$pin getInst] getName]
  lassign [pin_centre $pin] pin_x pin_y
  set north [expr {[ord::dbu_to_microns $pin_y] > $stripe_top}]
  set edge_y [ord::microns_to_dbu [expr {$north ? $stripe_top - 1.0 : $stripe_bottom + 1.0}]]
  set offset [ord::microns_to_dbu [expr {$channel / 2.0}]]
  set channel_y [expr {$north ? $pin_y - $offset : $pin_y + $offset}]
  set edge [add_buffer $branch_master clock_${name}_edge $corridor_x $edge_y $partition_root_net {}]
  add_buffer $branch_master clock_${name}_channel $corridor_x $channel_y [[$edge findITerm Y] getNet] [list $pin]
  if {$name in {u_part1 u_part2}} {
    lappend inner_edges $edge
  }
}

# The inner branches lack the outer ones' 100 um of M7, so each may take a BUFx2 behind its edge buffer
# as well. Every size of edge buffer is tried with and without it, at both corners.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set outer_arrival [dict create]
foreach scene {slow fast} {
  dict set outer_arrival $scene [mean_of [lmap pin {u_part0/clk u_part3/clk} {clock_at [get_pins $pin] $scene}]]
}
set extra_master [$database findMaster BUFx2_ASAP7_75t_L]
foreach edge $inner_edges {
  set name [string map {clock_ "" _edge_buffer ""} [$edge getName]]
  set pin [get_pins $name/clk]
  set edge_net [[$edge findITerm Y] getNet]
  set best ""
  foreach extra {0 1} {
    if {$extra} {
      set extra_buffer [push_down $edge_net $extra_master clock_${name}_extra NULL]
    }
    foreach size {BUFx12f BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2} {
      $edge swapMaster [$database findMaster ${size}_ASAP7_75t_L]
      estimate_parasitics -placement
      set gap [tcl::mathfunc::max {*}[lmap scene {slow fast} \
        {expr {abs([clock_at $pin $scene] - [dict get $outer_arrival $scene])}}]]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $extra $size $gap]
      }
    }
    if {$extra} {
      pull_up $extra_buffer
    }
  }
  lassign $best extra size gap
  if {$extra} {
    push_down $edge_net $extra_master clock_${name}_extra NULL
  }
  $edge swapMaster [$database findMaster ${size}_ASAP7_75t_L]
  utl::info FLW 93 [format "%s takes %s%s, %.1f ps from the outer partitions' pins" [$edge getName] $size \
    [expr {$extra ? " and a BUFx2 behind it" : ""}] $gap]
}

# BALANCE
# The partitions' registers sit their own insertion delay behind their pins, so the side that arrives
# early is delayed by a chain of buffers at its root: the stripe's tree below the clock port, or the
# partition branch below its root buffer. Buffers are added until the slow corner changes sign, and the
# last one is kept only if it leaves the slow corner closer to CLOCK_ROUTE_DRIFT_PS, which routing later
# adds to the stripe's tree against the partitions' pins at SS.
set delay_master [$database findMaster BUFx4_ASAP7_75t_L]

proc balance_gap {} {
  set gaps {}
  foreach scene {slow fast} {
    lassign [clock_balance $scene] stripe partitions
    lappend gaps [expr {[mean_of [dict values $partitions]] + [partition_insertion $scene] - $stripe}]
  }
  return $gaps
}

estimate_parasitics -placement
set gaps [balance_gap]
utl::info FLW 94 [format "Partitions against the stripe before the balance: %+.1f ps slow, %+.1f ps fast" {*}$gaps]
set stripe_head $clock_root
set partition_head $partition_root_net
set added 0
while {$added < 16} {
  set late_partitions [expr {[lindex $gaps 0] > 0}]
  if {$late_partitions} {
    set buffer [push_down $stripe_head $delay_master clock_stripe_delay_$added $root]
    set stripe_head [[$buffer findITerm Y] getNet]
  } else {
    set buffer [push_down $partition_head $delay_master clock_partition_delay_$added NULL]
    set partition_head [[$buffer findITerm Y] getNet]
  }
  incr added
  estimate_parasitics -placement
  set new_gaps [balance_gap]
  utl::info FLW 99 [format "Delay buffer %d: partitions %+.1f ps slow, %+.1f ps fast from the stripe" $added {*}$new_gaps]
  if {([lindex $new_gaps 0] > 0) != $late_partitions} {
    set drift $::env(CLOCK_ROUTE_DRIFT_PS)
    if {abs([lindex $new_gaps 0] - $drift) > abs([lindex $gaps 0] - $drift)} {
      set input [[$buffer findITerm A] getNet]
      pull_up $buffer
      if {$late_partitions} {
        set stripe_head $input
      } else {
        set partition_head $input
      }
      incr added -1
      estimate_parasitics -placement
      set new_gaps [balance_gap]
    }
    set gaps $new_gaps
    break
  }
  set gaps $new_gaps
}
utl::info FLW 95 [format "Balanced with %d delay buffers: partitions %+.1f ps slow, %+.1f ps fast from the stripe" \
  $added {*}$gaps]

# EARLY GATED BRANCHES
# The tree builder balances a gated branch against the free tree coarsely. In release 1.5 the gated
# branches of u_return's partitions 2 and 3 had one buffer level below their gates where others had
# four, and their 54 registers reached the flat block 25 to 36 ps before its mean at SS, past the 30 ps
# that port registers may lie from it. A gated branch whose registers come more than 12 ps before the
# stripe's mean at SS takes a BUFx4 delay buffer at its gate's output, one at a time, at most three.
proc gated_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $sinks
}

proc stripe_arrivals {} {
  set arrivals [dict create]
  foreach pin [stripe_clock_pins] {
    set arrival [clock_at $pin slow]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
  }
  return $arrivals
}

set early_limit 12.0
set gate_delays 0
set arrivals [stripe_arrivals]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  for {set round 0} {$round < 3} {incr round} {
    set mean [mean_of [dict values $arrivals]]
    set times {}
    foreach sink [gated_sinks $output] {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
      }
    }
    if {[llength $times] == 0 || [mean_of $times] >= $mean - $early_limit} break
    utl::info FLW 116 [format "%s: %d registers %.1f ps before the stripe's mean at SS" [$gate getName] \
      [llength $times] [expr {$mean - [mean_of $times]}]]
    set buffer [push_down $output $delay_master clock_gate_delay_$gate_delays NULL]
    set output [[$buffer findITerm Y] getNet]
    incr gate_delays
    estimate_parasitics -placement
    set arrivals [stripe_arrivals]
  }
}
utl::info FLW 117 "Delay buffers below early clock gates: $gate_delays"

# APB CLOCK IN SHIFT
# In shift the APB registers take clk through the test clock mux, whose clk input the tree builder hung
# on a leaf. With the mux and the APB tree behind it they were clocked 130 ps after the stripe's mean
# at SS, and inputs and scan hops into them missed hold. The mux's clk input moves to the net below the
# stripe tree's root buffer. That clocks them where the chains end, 40 to 95 ps before the mean at SS,
# the more the deeper the stripe's tree.
proc first_gate_on {net} {
  for {set level 0} {$level < 8} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
  return NULL
}

set mux [first_gate_on [[$block findBTerm pclk] getNet]]
set stripe_root_net ""
foreach iterm [$stripe_head getITerms] {
  if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set stripe_root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$mux eq "NULL" || $stripe_root_net eq ""} {
  utl::error FLW 97 "No test clock mux on pclk, or no root buffer below the stripe's delay chain."
}
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] || $net eq "NULL"} {
    continue
  }
  if {![string match *clk* [$net getName]] || [string match *pclk* [$net getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $stripe_root_net
  utl::info FLW 98 "[$mux getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$stripe_root_net getName]"
}

# RESET REMOVAL IN SHIFT
# In shift both resets are timed against clk, and their short paths from the pins reached the
# synchronizers' reset pins a few ps inside the removal window. The flow repairs the functional
# constraints alone, where resets have no hold check, so each pin's buffer gets five more behind it.
# Two left rst_n 30 ps short at SS, and four left it 4 ps in hand at FF behind a tree whose nets are
# held to 30 um.
set reset_master [$database findMaster BUFx2_ASAP7_75t_L]
foreach port {rst_n presetn} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  for {set stage 0} {$stage < 5} {incr stage} {
    set buffer [push_down $net $reset_master reset_delay_${port}_$stage NULL]
    $buffer setDoNotTouch 1
    set net [[$buffer findITerm Y] getNet]
    $net setSigType SIGNAL
  }
}

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_1_tree_before_repair

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 4_1_tree

# CLOCK TREE RECORD
write_def $::env(RESULTS_DIR)/4_cts.def
source $::env(FLOW_ROOT)/../common/slack_summary.tcl
write_slack_summary 4_1_summary
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/4_1_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/4_1_hold_paths.rpt
