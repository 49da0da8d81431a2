# INPUTS
set def_file $::env(DEF)
set config_file $::env(CONFIG)
set platform $::env(PLATFORM_DIR)
set failures 0

proc judge {passed text} {
  upvar failures failures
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
foreach name {CORE_HEIGHT MACRO_KEEP_OUT MACRO_SEAM MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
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
read_lef $platform/lef/fakeram7_256x34.lef
read_def $def_file
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# CORE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# The ratio is taken in database units, where 129.6 by 86.4 um is exactly 1.5. In microns it reads
# 1.4999999999999998.
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($core_height - [dict get $settings CORE_HEIGHT]) < 0.001 && abs($core_height - 86.4) < 0.001}] \
  [format "core height %.3f um (86.4)" $core_height]
judge [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "aspect ratio %.4f (1.5 to 1.7), core %.2f x %.2f um" $aspect $core_width $core_height]

# UTILIZATION
# Cells, taps and macros count; fill and decap do not.
set cell_area 0.0
set macro_area 0.0
set instances 0
set slvt 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr instances
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_text [format "utilization %.1f%% (54 within 2 points), cells %.0f um2, macros %.0f um2" $utilization $cell_area $macro_area]

# A miss of the band may stand as a row partition_utilization of the pending list, whose reason
# gives the same figure. A row with another figure, or one under which nothing fails, fails the check.
set listed ""
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  set channel [open $::env(PENDING)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^partition_utilization\s+(.*)$} $line -> reason]} {
      set listed $reason
    }
  }
  close $channel
}
set figure [format "%.1f%%" $utilization]
if {abs($utilization - 54.0) <= 2.0} {
  judge [expr {$listed eq ""}] "$utilization_text[expr {$listed eq "" ? "" : ", yet listed as pending"}]"
} elseif {$listed ne "" && [string first $figure $listed] >= 0} {
  puts "LISTED $utilization_text: $listed"
} else {
  judge 0 "$utilization_text[expr {$listed eq "" ? "" : ", listed with another figure"}]"
}
puts "INFO placed instances $instances (cells, taps, buffers and macros, no fill)"

# THRESHOLD FLAVOURS
set share [expr {100.0 * $slvt / $instances}]
judge [expr {$share <= 32.0}] [format "SLVT share %.1f%% of instances (at most 32%%)" $share]

# MACROS AND KEEP-OUTS
set keep_out [dict get $settings MACRO_KEEP_OUT]
judge [expr {abs($keep_out - 1.2) < 0.001}] "macro keep-out $keep_out um (1.2)"
set halo [ord::microns_to_dbu $keep_out]

# The seam between a column's two macros comes off the north keep-out, since the column and both
# keep-outs fill the core's height.
set seam [dict get $settings MACRO_SEAM]
judge [expr {$seam >= 0.072 - 0.0005 && $seam <= 0.072 + 0.0005}] "macro seam $seam um (0.072, M4 spacing)"
set north_halo [ord::microns_to_dbu [expr {$keep_out - $seam}]]
judge [expr {[llength $macros] == 8}] "[llength $macros] delay-line macros (8)"
set rows_inside 0
set intruders 0
set legal 1
set row_bottoms {}
foreach row [$block getRows] {
  lappend row_bottoms [[$row getBBox] yMin]
}
foreach cell $cells {
  if {[lsearch -exact $row_bottoms [[$cell getBBox] yMin]] < 0} {
    set legal 0
    break
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] - $halo >= [$core xMin] && [$box xMax] + $halo <= [$core xMax] \
    && [$box yMin] - $halo >= [$core yMin] && [$box yMax] + $north_halo <= [$core yMax]}]
  judge $inside "[$macro getName] keeps $keep_out um from the core edge ([expr {$keep_out - $seam}] um at the north)"
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo \
      && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr rows_inside
    }
  }
  if {!$legal} {
    continue
  }
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo \
      && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
judge [expr {$rows_inside == 0}] "$rows_inside rows reach into a macro keep-out"
if {$legal} {
  judge [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"
} else {
  puts "INFO cells are not legalized yet, so only the rows are held to the keep-outs"
}

# MACRO ORIENTATION
# The pins lie on the macro's west edge in R0 and MX, on its east edge in MY and R180. That edge must face
# a gap of rows at least 10 um wide before the next macro or the core edge.
foreach macro $macros {
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  set facing [expr {$orientation in {R0 MX} ? "west" : "east"}]
  if {$facing eq "west"} {
    set edge [$box xMin]
    set limit [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
        set limit [$other_box xMax]
      }
    }
    set gap [um [expr {$edge - $limit}]]
  } else {
    set edge [$box xMax]
    set limit [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
        set limit [$other_box xMin]
      }
    }
    set gap [um [expr {$limit - $edge}]]
  }
  judge [expr {$gap >= 10.0}] [format "%s (%s) turns its pins %s to a gap of %.1f um" [$macro getName] $orientation $facing $gap]
}

# PIN SIDES
set misplaced {}
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted south
  if {[string match din_data* $name]} {
    set wanted west
  } elseif {[string match dout_data* $name]} {
    set wanted east
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, wanted $wanted)"
  }
}
judge [expr {[llength $misplaced] == 0}] "pins on their sides: din_data west, dout_data east, the rest south"
foreach entry [lrange $misplaced 0 9] {
  puts "  $entry"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set highest [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] "flow routes signals up to [dict get $settings MAX_ROUTING_LAYER] (M6)"
set above {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
        lappend above [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        lappend above [$net getName]
      }
    }
  }
}
judge [expr {[llength $above] == 0}] "no pin or strap above M6"

# SCAN CHAINS
# Each chain runs from scan_in[i] through buffers, inverters and scan flops (SI in, QN out) to
# scan_out[i]. Hold repair puts buffers and inverter pairs on the short hops. Every
# scan flop must sit on exactly one chain, and the four chains within one flop of each other.
proc next_stop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" \
      && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth >= 8} {
    return [list end {}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_stop [$out getNet] [expr {$depth + 1}]]
        if {[lindex $found 0] ne "end"} {
          return $found
        }
      }
    }
  }
  return [list end {}]
}

# Spare flops are tied and on no chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_group* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "INFO $spare_flops spare flops left out of the chains"
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set ending "no scan_in\[$chain\] port"
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set net [$port getNet]
    set ending "an open chain"
    for {set step 0} {$step < 200000} {incr step} {
      lassign [next_stop $net] kind what
      if {$kind eq "flop"} {
        if {[dict exists $visited [$what getName]]} {
          set ending "a loop at [$what getName]"
          break
        }
        dict set visited [$what getName] $chain
        incr length
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
      } else {
        if {$kind eq "port"} {
          set ending $what
        }
        break
      }
    }
  }
  judge [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $ending through $length flops"
  lappend lengths $length
}
judge [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest flops"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
