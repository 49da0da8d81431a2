# INPUTS
set platform $::env(PLATFORM_DIR)
set build $::env(TREE_BUILD)
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "4_cts"}]
set run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "main"}]
set results $build/flow/pnc_part/$run/results/asap7/pnc_part/base
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set points_file [expr {[info exists ::env(TREE_POINTS)] && $::env(TREE_POINTS) ne "" ? $::env(TREE_POINTS) \
  : "$build/flow/pnc_part/$run/reports/asap7/pnc_part/base/3_3_spares.rpt"}]
set near_um [expr {[info exists ::env(TREE_NEAR)] ? $::env(TREE_NEAR) : 10.0}]

proc fail {text} {
  puts "CLOCK TREE DEPTH FAIL $text"
  exit 1
}

foreach file [list $results/$stage.odb $results/$stage.sdc $points_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  fail "no file $spef"
}

# SLOW CORNER
# Arrivals are midway between early and late, as in the flow's tree report.
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
  set pin [get_pins [$iterm getName /]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# GROUP POINTS
set points {}
set channel [open $points_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line name source x y
  lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $channel
if {![llength $points]} {
  fail "no group points in $points_file"
}

proc nearest_group {x y} {
  set best ""
  foreach point $::points {
    lassign $point px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [microns $best]
}

# TREE FROM THE CLOCK PORT
# Buffers, inverters and clock gates are the tree's cells, and everything else on a clock net is a sink.
# Each cell keeps its level from the port, its parent and its output net.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clock port"
}
set pending [list [list [$port getNet] 0 ""]]
set cells {}
set registers {}
set macros 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net level parent
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^(BUF|INV|ICG|CKINV)} $master_name]} {
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      set kind [expr {[string match ICG* $master_name] ? "gate" : "buffer"}]
      dict set cells [$inst getName] [dict create level [expr {$level + 1}] parent $parent input $iterm \
        output $output kind $kind master [regsub {_ASAP7_75t_.*} $master_name {}] inst $inst sinks 0]
      if {$output ne ""} {
        lappend pending [list [$output getNet] [expr {$level + 1}] [$inst getName]]
      }
    } elseif {[$master isBlock]} {
      incr macros
    } else {
      if {$parent eq ""} {
        fail "[$iterm getName] hangs on the clock port's net, with no tree above it"
      }
      lappend registers [list $iterm $parent]
      dict set cells $parent sinks [expr {[dict get $cells $parent sinks] + 1}]
    }
  }
}

# Spare flops have their clock pin tied, so they count apart.
set expected 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_group* [get_full_name $pin]]} {
    incr spare_flops
  } else {
    incr expected
  }
}
set reached [llength $registers]
if {$reached + $macros != $expected} {
  fail "the tree reaches $reached registers and $macros macros of $expected clock pins"
}

proc path_of {name} {
  set path {}
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [dict get $::cells $name parent]
  }
  return $path
}

set out [open $::env(TREE_OUT) w]
proc say {text} {
  puts $::out $text
  puts $text
}

say "build $build stage $stage parasitics $parasitics points [llength $points] near_um $near_um"
say "registers $reached macros $macros spare_flops $spare_flops cells [dict size $cells]"

# CELLS BY LEVEL
# A level counts buffers and gates alike from the port. Arrivals are means over the level's cells.
set deepest 0
dict for {name cell} $cells {
  set deepest [expr {max($deepest, [dict get $cell level])}]
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
proc hop {cell} {
  set parent [dict get $cell parent]
  if {$parent eq ""} {
    lassign $::port_point px py
  } else {
    lassign [pin_centre [dict get $::cells $parent output]] px py
  }
  lassign [pin_centre [dict get $cell input]] x y
  return [microns [expr {abs($x - $px) + abs($y - $py)}]]
}
say "level cells buffers gates masters in_ps out_ps cell_ps near_groups hop_um"
for {set level 1} {$level <= $deepest} {incr level} {
  set masters {}
  set count 0
  set buffers 0
  set gates 0
  set near 0
  set inputs {}
  set outputs {}
  set hops {}
  dict for {name cell} $cells {
    if {[dict get $cell level] != $level} {
      continue
    }
    incr count
    if {[dict get $cell kind] eq "gate"} {
      incr gates
    } else {
      incr buffers
    }
    dict incr masters [dict get $cell master]
    lappend hops [hop $cell]
    lassign [pin_centre [dict get $cell output]] x y
    if {[nearest_group $x $y] <= $near_um} {
      incr near
    }
    set value [arrival [dict get $cell input]]
    if {$value ne ""} {
      lappend inputs $value
    }
    set value [arrival [dict get $cell output]]
    if {$value ne ""} {
      lappend outputs $value
    }
  }
  set in [mean $inputs]
  set out_mean [mean $outputs]
  say [format "level %d %d %d %d %s %.1f %.1f %.1f %d %.1f" $level $count $buffers $gates \
    [join [lmap {key value} [lsort -stride 2 $masters] {string cat $key:$value}] ,] $in $out_mean \
    [expr {$out_mean - $in}] $near [mean $hops]]
}

# CELLS BY KIND NEAR THE GROUPS
say "master cells near_groups mean_group_distance_um"
set kinds {}
dict for {name cell} $cells {
  lassign [pin_centre [dict get $cell output]] x y
  dict lappend kinds [dict get $cell master] [nearest_group $x $y]
}
foreach master [lsort [dict keys $kinds]] {
  set distances [dict get $kinds $master]
  set near [llength [lsearch -all -inline -exact [lmap d $distances {expr {$d <= $near_um}}] 1]]
  say [format "master %s %d %d %.1f" $master [llength $distances] $near [mean $distances]]
}

# LEAF CLUSTERS
# A leaf drives registers. Its wire is the routed length where the net has wires, else none; the span is
# the half perimeter of its pins, and the reach the distance from its output pin to each register pin.
set leaf_rows {}
dict for {name cell} $cells {
  if {[dict get $cell sinks] == 0} {
    continue
  }
  set output [dict get $cell output]
  set net [$output getNet]
  lassign [pin_centre $output] dx dy
  set reaches {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend reaches [microns [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wire 0.0
  if {[$net getWire] ne "NULL"} {
    set wire [microns [[$net getWire] getLength]]
  }
  set near [expr {[nearest_group $dx $dy] <= $near_um}]
  lappend leaf_rows [list $name [dict get $cell sinks] $span $wire [mean $reaches] \
    [tcl::mathfunc::max {*}$reaches] $near [dict get $cell master]]
}
proc leaf_summary {label rows} {
  if {![llength $rows]} {
    say "leaves $label 0"
    return
  }
  set sinks [lmap row $rows {lindex $row 1}]
  set spans [lmap row $rows {lindex $row 2}]
  set wires [lmap row $rows {lindex $row 3}]
  set reaches [lmap row $rows {lindex $row 4}]
  set farthest [lmap row $rows {lindex $row 5}]
  say [format "leaves %s %d sinks %.1f %d %d span_um %.1f wire_um %.1f total_wire_um %.0f reach_um %.1f farthest_um %.1f" \
    $label [llength $rows] [mean $sinks] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
    [mean $spans] [mean $wires] [tcl::mathop::+ {*}$wires] [mean $reaches] [tcl::mathfunc::max {*}$farthest]]
}
leaf_summary all $leaf_rows
leaf_summary near_groups [lsearch -all -inline -index 6 $leaf_rows 1]
leaf_summary away [lsearch -all -inline -index 6 $leaf_rows 0]
foreach master [lsort -unique [lmap row $leaf_rows {lindex $row 7}]] {
  leaf_summary $master [lsearch -all -inline -index 7 $leaf_rows $master]
}
set histogram {}
foreach row $leaf_rows {
  dict incr histogram [expr {([lindex $row 1] / 8) * 8}]
}
say "leaf_sizes [join [lmap {key value} [lsort -integer -stride 2 $histogram] {string cat $key+:$value}] { }]"

# REGISTER ARRIVALS
# Each register's arrival splits into the way down to its leaf's input, the leaf cell and the leaf wire.
set arrivals {}
set depths {}
set above {}
set leaf_cell {}
set leaf_wire {}
foreach entry $registers {
  lassign $entry iterm parent
  set value [arrival $iterm]
  if {$value eq ""} {
    fail "no arrival at [$iterm getName /]"
  }
  lappend arrivals $value
  set path [path_of $parent]
  dict incr depths [llength $path]
  set leaf [dict get $cells $parent]
  set leaf_in [arrival [dict get $leaf input]]
  set leaf_out [arrival [dict get $leaf output]]
  lappend above $leaf_in
  lappend leaf_cell [expr {$leaf_out - $leaf_in}]
  lappend leaf_wire [expr {$value - $leaf_out}]
}
say [format "arrival_ps mean %.1f min %.1f max %.1f" [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
say [format "split_ps above_leaf %.1f leaf_cell %.1f leaf_wire %.1f" [mean $above] [mean $leaf_cell] [mean $leaf_wire]]
say "register_depths [join [lmap {key value} [lsort -integer -stride 2 $depths] {string cat $key:$value}] { }]"

# REGISTERS BY BUFx12 ON THEIR WAY
# BUFx12 is the narrower and slower of the tree's two buffers.
set by_slow {}
foreach entry $registers value $arrivals {
  lassign $entry iterm parent
  set slow 0
  foreach name [path_of $parent] {
    if {[dict get $cells $name master] eq "BUFx12"} {
      incr slow
    }
  }
  dict lappend by_slow $slow $value
}
foreach slow [lsort -integer [dict keys $by_slow]] {
  set values [dict get $by_slow $slow]
  say [format "bufx12_on_way %d registers %d mean_ps %.1f max_ps %.1f" $slow [llength $values] [mean $values] \
    [tcl::mathfunc::max {*}$values]]
}

# REGISTERS AT EACH DEPTH
# The mean arrival at the input of the n-th cell on the way to each register, over the registers.
set by_position {}
foreach entry $registers {
  lassign $entry iterm parent
  set position 0
  foreach name [path_of $parent] {
    incr position
    dict lappend by_position $position [arrival [dict get $cells $name input]]
  }
}
say "position registers in_ps step_ps"
set previous 0.0
foreach position [lsort -integer [dict keys $by_position]] {
  set value [mean [dict get $by_position $position]]
  say [format "position %d %d %.1f %.1f" $position [llength [dict get $by_position $position]] $value \
    [expr {$value - $previous}]]
  set previous $value
}
close $out
puts "CLOCK TREE DEPTH DONE"
