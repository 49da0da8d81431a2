# SYMMETRIC CLAMP ON SPARES
# Release 1.6 on the routed partition of release 1.5, on metal alone (the symmetric clamp note). Each
# derotated component's bit-0 register takes d0 OR (d7 AND NOT (d6 OR ... OR d1)) from three spares of
# one group. No cell is added, removed, moved or resized, and fill stays. The nets whose pins change lose
# their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# RELEASE RECORD
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PORT/[$bterm getName]"
  }
  return [join [lsort $pins] ,]
}

set released [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set released [$net getName] [net_signature $net]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# STAGE-204 REGISTERS
# Names keep the netlist's escapes in the database, so they are matched without them.
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_slice\[(\d+)\]\.u_slice\.u_derotator\.derotated\[(\d+)\]\$_DFF_P_$} $plain -> slice bit]} {
    dict set registers $slice,$bit $inst
  }
}
if {[dict size $registers] != 128} {
  utl::error ECO 1 "Found [dict size $registers] stage-204 registers, not 128."
}

set components {}
foreach slice {0 1 2 3 4 5 6 7} {
  foreach {part base} {in_phase 8 quadrature 0} {
    set nets {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set net [[[dict get $registers $slice,[expr {$base + $bit}]] findITerm D] getNet]
      if {$net eq "NULL"} {
        utl::error ECO 2 "Subband $slice $part bit $bit has no D net."
      }
      lappend nets $net
    }
    lappend components [list subband${slice}_$part [dict get $registers $slice,$base] $nets]
  }
}

# SPARE GROUPS
# A group is free while its OR4x1, NOR3xp33 and AO21x1 are all on its tie net.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_group\d+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
  }
}
set centres [dict create]
set all_centres [dict create]
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set all_centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set low [$block findNet ${group}_low]
  set free 1
  foreach kind {or4_0 nor3_0 ao21_0} {
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL"} {
      set free 0
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
    }
  }
  if {$free} {
    dict set centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# A branch runs from the group to the nearest pin already on the net.
proc branch {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc group_cost {component centre} {
  lassign $component name register nets
  lassign $centre x y
  lassign [$register getLocation] rx ry
  set back [expr {abs($rx - $x) + abs($ry - $y)}]
  set longest $back
  set total $back
  foreach net $nets {
    set length [branch $net $x $y]
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
  }
  return [list $longest $total]
}

# CHOICE
# Each component takes the free group whose longest branch is shortest, then the least wire. The
# component whose best choice is worst chooses first.
set choices {}
set pending $components
while {[llength $pending]} {
  set worst ""
  foreach component $pending {
    set best ""
    dict for {group centre} $centres {
      set cost [group_cost $component $centre]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
          ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
        set best [list $group $cost]
      }
    }
    if {$best eq ""} {
      utl::error ECO 3 "No free spare group is left for [lindex $component 0]."
    }
    if {$worst eq "" || [lindex $best 1 0] > [lindex $worst 2 0]} {
      set worst [list $component [lindex $best 0] [lindex $best 1]]
    }
  }
  lassign $worst component group cost
  lappend choices [list $component $group $cost]
  set centres [dict remove $centres $group]
  set index [lsearch -exact $pending $component]
  set pending [lreplace $pending $index $index]
}

# EDIT
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Spares, their tie nets and some released nets are dont_touch, which odb also holds against a new
# connection, so each flag is lifted for the one edit and set again.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

set dbu [$block getDbUnitsPerMicron]
set branches {}
set taken [open $::env(RESULTS_DIR)/eco_spares_taken.txt w]
set record [open $::env(REPORTS_DIR)/eco_choices.rpt w]
puts $record "component group longest_um total_um"
foreach choice $choices {
  lassign $choice component group cost
  lassign $component name register nets
  lassign $nets d0 d1 d2 d3 d4 d5 d6 d7
  set any [$block findInst ${group}_or4_0]
  set none [$block findInst ${group}_nor3_0]
  set select [$block findInst ${group}_ao21_0]
  foreach inst [list $any $none $select] {
    puts $taken [$inst getName]
  }

  # Branch lengths from the group to each released net, for the far branches below.
  lassign [dict get $all_centres $group] x y
  foreach net $nets bit {0 1 2 3 4 5 6 7} pins [list [list $select B] [list $none C] [list $none B] \
      [list $any D] [list $any C] [list $any B] [list $any A] [list $select A2]] {
    lappend branches [list $net $name $bit $pins [branch $net $x $y]]
  }

  # Any of d6 to d3, none of d6 to d1, then d7 and that, or d0.
  set upper [odb::dbNet_create $block eco_clamp_${name}_upper]
  set low_zero [odb::dbNet_create $block eco_clamp_${name}_low_zero]
  set clamped [odb::dbNet_create $block eco_clamp_${name}_bit0]
  hook $any A $d6
  hook $any B $d5
  hook $any C $d4
  hook $any D $d3
  hook $any Y $upper
  hook $none A $upper
  hook $none B $d2
  hook $none C $d1
  hook $none Y $low_zero
  hook $select A1 $low_zero
  hook $select A2 $d7
  hook $select B $d0
  hook $select Y $clamped
  hook $register D $clamped
  puts $record [format "%s %s %.1f %.1f" $name $group [expr {double([lindex $cost 0]) / $dbu}] \
    [expr {double([lindex $cost 1]) / $dbu}]]
}

# FAR BRANCHES
# A weak driver (an xp33, xp5 or xp67 cell) that reaches its spare over more than 25 um gets the BUFx4 of
# the group nearest to it, which then drives the spare's pin. The first edit without it gave 337 ps of
# slew on subband 0's in-phase sign, against Liberty's 320 ps (the symmetric clamp note, Timing).
set limit [expr {25 * $dbu}]
foreach entry $branches {
  lassign $entry net name bit pins length
  if {$length <= $limit} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![regexp {xp(33|5|67)_ASAP7} [[$driver_inst getMaster] getName]]} continue
  lassign [$driver_inst getLocation] dx dy
  set best ""
  dict for {group centre} $all_centres {
    set buffer [$block findInst ${group}_buf_0]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne "NULL"} continue
    lassign $centre gx gy
    set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  if {$best eq ""} {
    utl::error ECO 8 "No spare BUFx4 is left for $name bit $bit."
  }
  set buffer [lindex $best 0]
  set far [odb::dbNet_create $block eco_clamp_${name}_bit${bit}_far]
  hook $buffer A $net
  hook $buffer Y $far
  lassign $pins inst pin
  hook $inst $pin $far
  puts $taken [$buffer getName]
  puts $record [format "%s bit %d: %s, %.1f um from %s, %.1f um branch" $name $bit [$buffer getName] \
    [expr {double([lindex $best 1]) / $dbu}] [[$driver_inst getMaster] getName] [expr {double($length) / $dbu}]]
}
close $taken
close $record

# CELLS UNCHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    utl::error ECO 4 "Cell $name is new."
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error ECO 5 "Cell $name changed master, place or orientation."
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  utl::error ECO 6 "Cells were removed."
}

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $released $name] || [dict get $released $name] ne [net_signature $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info ECO 7 "Nets routed again: [llength $changed]"
set out [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $out [join $changed \n]
close $out
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
