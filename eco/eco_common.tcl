# The port budgets follow the built tree's mean arrival only once this is set.
set ::clock_tree_built 1

# RECORDS
# One line a net: its name and its sorted pins, to find later which nets the ECO changed.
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

proc write_net_signatures {path} {
  set out [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [list [$net getName] [net_signature $net]]
  }
  close $out
}

proc read_released {path} {
  set released [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    lassign $line name master status dont_touch
    dict set released $name [list $master $status $dont_touch]
  }
  close $in
  return $released
}

proc new_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match FILLER_* $name] && ![dict exists $::released $name]} { lappend names $name }
  }
  return $names
}

proc write_new_cells {path} {
  set out [open $path w]
  foreach name [new_cells] {
    set inst [[ord::get_db_block] findInst $name]
    puts $out [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  close $out
}

# CLOCKS
# A clock net's root: up through buffers, inverters and, unless gated is 0, clock gates, to a port, the
# test clock mux or the first clock gate.
proc clock_root {net {gated 1}} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$gated && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# The register tree's leaves differ in arrival, and a register that takes a crossing counts as a port
# register, held near the mean arrival. A new register therefore takes the nearest leaf whose arrival lies
# within ARRIVAL_WINDOW of the mean over the tree's registers, at the slow corner, with the placement's
# estimate.
proc sink_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    }
  }
  return ""
}

proc mean_arrival {root} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc nearest_leaf {x y root mean window} {
  set best ""
  set distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    if {[clock_root $net 0] ne $root} continue
    set arrival [sink_arrival $net]
    if {$arrival eq "" || abs($arrival - $mean) > $window} continue
    set box [[[$net getFirstOutput] getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} { utl::error ECO 20 "No clock leaf of $root found within $window ps of $mean ps." }
  utl::info ECO 23 [format "Leaf %s, %.1f ps against the mean %.1f ps, %.1f um away" [$best getName] [sink_arrival $best] $mean [expr {$distance / 1000.0}]]
  return $best
}

# CONNECTIONS
# Scan enable and some repair nets are dont_touch in the release, which also refuses a new pin.
proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { detach $iterm }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc detach {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# SCAN
# A new flop goes after the nearest flop of its clock whose scan output feeds another flop's SI.
proc insert_in_chain {flop} {
  set block [ord::get_db_block]
  set root [clock_root [[$flop findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best ""
  set distance 1e18
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set next ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    lassign [$inst getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [list $inst $next]
    }
  }
  if {$best eq ""} { utl::error ECO 21 "No chain of $root for [$flop getName]." }
  lassign $best previous next
  attach [$flop findITerm SE] [[$previous findITerm SE] getNet]
  attach [$flop findITerm SI] [[$previous findITerm QN] getNet]
  attach $next [[$flop findITerm QN] getNet]
  utl::info ECO 22 "[$flop getName] joins its chain after [$previous getName], before [[$next getInst] getName]"
}

# PLACEMENT
# Every released cell is locked while the new ones are legalized, and must keep its place.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name]} {
      dict set status $name [list [$inst getPlacementStatus] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name record} $status {
    lassign $record placement location
    set inst [$block findInst $name]
    $inst setPlacementStatus $placement
    if {[$inst getLocation] ne $location} { utl::error ECO 30 "Released cell $name moved." }
  }
}

# REPAIR SCOPE
# Released cells may not be resized or removed, and released nets may be buffered only where they reach
# a new cell.
proc hold_released {} {
  set block [ord::get_db_block]
  set touching [dict create]
  foreach name [new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touching [[$iterm getNet] getName] 1 }
    }
  }
  set ::held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touching [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::released [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

proc release_released {} {
  foreach net $::held_nets { $net setDoNotTouch 0 }
  set block [ord::get_db_block]
  set changed 0
  dict for {name record} $::released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn ECO 31 "Released cell $name was removed."
      incr changed
      continue
    }
    $inst setDoNotTouch [lindex $record 2]
    if {[[$inst getMaster] getName] ne [lindex $record 0]} {
      utl::warn ECO 32 "Released cell $name was resized to [[$inst getMaster] getName]."
      incr changed
    }
  }
  if {$changed} { utl::error ECO 33 "$changed released cells were changed by repair." }
}
