# INPUTS
set def_file $::env(DEF)
set config_file $::env(CONFIG)
set platform $::env(PLATFORM_DIR)
set failures 0

proc judge {passed text} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# FLOW SETTINGS
set settings [dict create]
set channel [open $config_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {CHANNEL STRIPE_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUMP_PITCH BUMP_PAD GRID_M9_WIDTH} {
  if {![dict exists $settings $name]} {
    puts "FAIL $config_file sets no $name"
    exit 1
  }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $::env(PART_LEF)
read_def $def_file
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# DIE
# Whole numbers of 8.64 um hold whole rows, sites and tracks of every layer.
proc on_grid {value} {
  set steps [expr {$value / 8.64}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
judge [expr {[on_grid $die_width] && [on_grid $die_height]}] \
  [format "die %.2f x %.2f um, whole multiples of 8.64 um" $die_width $die_height]

# PARTITIONS
set partitions {}
set register_files {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "pnc_part"} {
    lappend partitions $inst
  } elseif {$master_name eq "fakeregfile_32x46"} {
    lappend register_files $inst
  }
}
judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions (4)"
if {[llength $partitions] != 4} {
  puts "FAIL checks stop here"
  exit 1
}
set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
set index 0
foreach inst $partitions {
  set wanted_orientation [expr {$index < 2 ? "R0" : "MX"}]
  judge [expr {[$inst getName] eq "u_part$index" && [$inst getOrient] eq $wanted_orientation}] \
    "[$inst getName] is partition $index from the north, placed [$inst getOrient] ($wanted_orientation)"
  incr index
}
set boxes [lmap inst $partitions {$inst getBBox}]
judge [expr {abs([um [[lindex $boxes 0] yMax]] - $die_height) < 0.1 && [um [[lindex $boxes 3] yMin]] < 0.1}] \
  "u_part0 at the north edge and u_part3 at the south edge"

# CHANNELS AND STRIPE
# The stripe fills the space between the inner partitions but for a channel on each side.
set stripe_height [dict get $settings STRIPE_HEIGHT]
set gaps [list \
  [expr {[um [[lindex $boxes 0] yMin]] - [um [[lindex $boxes 1] yMax]]}] \
  [expr {([um [[lindex $boxes 1] yMin]] - [um [[lindex $boxes 2] yMax]] - $stripe_height) / 2.0}] \
  [expr {[um [[lindex $boxes 2] yMin]] - [um [[lindex $boxes 3] yMax]]}]]
foreach gap $gaps name {"P0 to P1" "P1 to stripe and stripe to P2" "P2 to P3"} {
  judge [expr {$gap > 0.0 && $gap <= 12.0}] [format "channel %s %.3f um (at most 12)" $name $gap]
}
judge [expr {$stripe_height >= 32.4 && $stripe_height <= 39.6 && $die_width >= 123.0 && $die_width <= 151.0}] \
  [format "stripe %.2f x %.2f um (about 137 x 36)" $die_width $stripe_height]
set stripe_bottom [expr {[um [[lindex $boxes 2] yMax]] + [lindex $gaps 1]}]
set stripe_top [expr {$stripe_bottom + $stripe_height}]

judge [expr {[llength $register_files] == 2}] "[llength $register_files] register files (2)"
foreach inst $register_files {
  set box [$inst getBBox]
  judge [expr {[um [$box yMin]] >= $stripe_bottom && [um [$box yMax]] <= $stripe_top}] \
    "[$inst getName] lies in the stripe"
}

# BUMPS
# Each pad is BUMP_PAD tall on a supply net, drawn as five M9 strips of GRID_M9_WIDTH on a 3 um pitch,
# since M9 may be 2 um wide at most. Strips of one net and row group into pads, and a pad's centre is
# its middle strip's.
set pad [dict get $settings BUMP_PAD]
set pitch [dict get $settings BUMP_PITCH]
set strip [dict get $settings GRID_M9_WIDTH]
set strips [dict create]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" \
        && abs([um [$box getDX]] - $strip) < 0.01 && abs([um [$box getDY]] - $pad) < 0.01} {
        dict lappend strips [list $net_name [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set bumps {}
set broken {}
dict for {key centres} $strips {
  lassign $key net_name y
  set group {}
  foreach x [concat [lsort -real $centres] {{}}] {
    if {[llength $group] && ($x eq "" || abs($x - [lindex $group end] - 3.0) > 0.01)} {
      if {[llength $group] == 5} {
        lappend bumps [list [lindex $group 2] $y $net_name]
      } else {
        lappend broken [format "%s at (%.2f, %.2f) with %d strips" $net_name [lindex $group 0] $y [llength $group]]
      }
      set group {}
    }
    if {$x ne ""} {
      lappend group $x
    }
  }
}
judge [expr {[llength $broken] == 0}] "every pad five strips on a 3 um pitch[expr {[llength $broken] ? ": [join $broken {, }]" : ""}]"
set xs [lsort -unique -real [lmap bump $bumps {lindex $bump 0}]]
set ys [lsort -unique -real [lmap bump $bumps {lindex $bump 1}]]
judge [expr {[llength $bumps] > 0 && [llength $bumps] == [llength $xs] * [llength $ys]}] \
  "[llength $bumps] bumps in [llength $xs] columns and [llength $ys] rows"
if {[llength $bumps] > 0} {
  set steady 1
  foreach values [list $xs $ys] {
    for {set i 1} {$i < [llength $values]} {incr i} {
      if {abs([lindex $values $i] - [lindex $values $i-1] - $pitch) > 0.01} {
        set steady 0
      }
    }
  }
  judge $steady "bump centres on a $pitch um grid"
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  judge [expr {abs($centre_x - $die_width / 2.0) < 0.01 && abs($centre_y - $die_height / 2.0) < 0.01}] \
    [format "array centred at (%.2f, %.2f), die centre (%.2f, %.2f)" $centre_x $centre_y [expr {$die_width / 2.0}] [expr {$die_height / 2.0}]]
  set margins [list [lindex $xs 0] [expr {$die_width - [lindex $xs end]}] [lindex $ys 0] [expr {$die_height - [lindex $ys end]}]]
  judge [expr {[tcl::mathfunc::max {*}$margins] <= 35.0}] \
    [format "outer bumps %.2f, %.2f, %.2f and %.2f um from the west, east, south and north edges (at most 35)" {*}$margins]
  set alternating 1
  set counts [dict create VDD 0 VSS 0]
  foreach bump $bumps {
    lassign $bump x y net_name
    set column [lsearch -real $xs $x]
    set row [lsearch -real $ys $y]
    if {$net_name ne [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]} {
      set alternating 0
    }
    dict incr counts $net_name
  }
  judge $alternating "VDD where column plus row is even, VSS where odd ([dict get $counts VDD] VDD, [dict get $counts VSS] VSS)"
}

# PIN SIDES
# Partition p's data bits run beside it, the rest enter and leave at the stripe's ends.
set misplaced {}
set part_bits 128
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "other")}]
  if {[regexp {^(din|dout)_data\[(\d+)\]$} $name -> direction bit]} {
    set wanted [expr {$direction eq "din" ? "west" : "east"}]
    set part_box [lindex $boxes [expr {$bit / $part_bits}]]
    set beside [expr {$y >= [um [$part_box yMin]] && $y <= [um [$part_box yMax]]}]
  } else {
    set wanted [expr {[string match dout_* $name] ? "east" : "west"}]
    set beside [expr {$y >= $stripe_bottom && $y <= $stripe_top}]
  }
  if {$side ne $wanted || !$beside} {
    lappend misplaced "$name ($side at $y um)"
  }
}
judge [expr {[llength $misplaced] == 0}] \
  "pins on their sides: data beside its partition, the rest at the stripe's west end but dout_valid and dout_frame east"
foreach entry [lrange $misplaced 0 9] {
  puts "  $entry"
}

# ROUTING LAYERS
set routing [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
judge [expr {$routing eq {M2 M7}}] "signal routing on [join $routing { to }] (M2 to M7)"
set upper_signals 0
set upper_supply 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {!$supply && [[$box getTechLayer] getName] in {M8 M9}} {
          incr upper_signals
        }
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        if {$supply} {
          incr upper_supply
        } else {
          incr upper_signals
        }
      }
    }
  }
}
judge [expr {$upper_signals == 0}] "$upper_signals signal pins or special wires on M8 or M9"
judge [expr {$upper_supply > 0}] "$upper_supply supply shapes on M8 and M9, which carry power only"

puts "[expr {$failures == 0 ? {PASSED} : {FAILED}}]: $failures failures"
exit [expr {$failures == 0 ? 0 : 1}]
