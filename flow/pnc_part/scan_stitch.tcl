# SCAN CHAINS
# The four chains are stitched by location once global placement has put every flop near its logic.
# Flops are cut into four strips of equal count from west to east, chain i taking strip i. Each chain
# climbs its strip's western half and comes back down the eastern half in bands of eight rows, so that
# it starts and ends at the south edge, where its pins are. The partition has no synchroniser, so no
# chain can end on one's first stage.
set block [ord::get_db_block]
set chain_count 4
set band [ord::microns_to_dbu 2.16]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 40 "Found [llength $flops] scan flops, too few for $chain_count chains."
}

# Flops of one half strip in bands, each band taken in the opposite direction of the one before.
proc snake {flops band upward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 41 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A BUFx2 at the port, between the port's net and the chain. An input's buffer drives a new net, an
# output's drives the port's net.
proc port_buffer {block input name bterm {output ""}} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  if {$output eq ""} {
    set output [odb::dbNet_create $block $name]
  }
  [$buffer findITerm Y] connect $output
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$middle - 1}]]
  set east [lrange $strip $middle end]
  lappend chains [concat [snake $west $band 1] [snake $east $band 0]]
}

# STITCH
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
set orphans {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # A port buffer starts the chain. The flow put none on the unread input.
  set previous [port_net $block "scan_in\[$chain\]"]
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[lindex $loads 0] getInst] findITerm Y]
    set previous [$previous getNet]
  } else {
    set previous [port_buffer $block $previous scan_input_$chain [$block findBTerm "scan_in\[$chain\]"]]
  }
  set length 0
  set wire 0
  set last_x ""
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_x ne ""} {
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    incr length
  }

  # The RTL ties each scan output low. The tie goes, and the last flop drives the port or its buffer.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [net_driver $out_net]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $out_bterm disconnect
    set port_side [odb::dbNet_create $block scan_output_$chain]
    $out_bterm connect $port_side
    port_buffer $block $previous scan_output_$chain $out_bterm $port_side
    lappend orphans [$driver getInst]
  } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [net_driver [$input getNet]]
    $input disconnect
    $input connect $previous
    if {$tie ne "NULL"} {
      lappend orphans [$tie getInst]
    }
  } else {
    utl::error FLW 42 "scan_out\[$chain\] has no tie or port buffer to replace."
  }
  puts $report [format "chain %d flops %d hops_um %.1f first %s last %s" $chain $length \
    [ord::dbu_to_microns $wire] [[lindex [lindex $chains $chain] 0 0] getName] \
    [[lindex [lindex $chains $chain] end 0] getName]]
}
close $report

# Ties and the flops' own loop nets that nothing uses any more.
foreach inst $orphans {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
  }
}

set channel [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt]
puts [read $channel]
close $channel

source $::env(FLOW_ROOT)/scan_enable.tcl
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
source $::env(FLOW_ROOT)/save_global_place.tcl
