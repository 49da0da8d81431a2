# SCAN CHAINS
# The stripe's four chains are stitched by location once global placement has put every flop near its
# logic. Flops are cut into four bands of equal count from south to north, chain i taking band i. Each
# chain runs east through the southern half of its band and comes back west through the northern half,
# in columns of 2.16 um, so that it starts and ends at the west end where its pins are. The pclk
# registers go last in their chain, and no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set first_chain 16
set chain_count 4
set column [ord::microns_to_dbu 2.16]

# PCLK REGISTERS
# Every scan flop clocked through the test clock mux, traced forward from the pclk port.
set apb_flops [dict create]
set pending [list [[$block findBTerm pclk] getNet]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set apb_flops $inst 1
      }
    } elseif {[regexp {^(ICG|BUF|INV|OA222|AO222)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [dict exists $apb_flops $inst]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 70 "Found [llength $flops] scan flops, too few for $chain_count chains."
}
utl::info FLW 71 "Scan flops: [llength $flops], of them [dict size $apb_flops] on pclk."

# Flops in columns across x, each column taken in the opposite direction of the one before.
proc column_snake {flops column eastward} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set cells [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set upward [expr {!$upward}]
  }
  return $order
}

proc synchronizer_first_stage {flop} {
  return [string match *_sync.stage1* [[lindex $flop 0] getName]]
}

set by_y [lsort -integer -index 2 $flops]
set total [llength $by_y]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $by_y $first $last]
  set core_flops [lsearch -all -inline -index 3 $band 0]
  set apb_band [lsearch -all -inline -index 3 $band 1]
  set middle [expr {[llength $core_flops] / 2}]
  set south [lrange $core_flops 0 [expr {$middle - 1}]]
  set north [lrange $core_flops $middle end]
  set order [concat [column_snake $south $column 1] [column_snake $north $column 0] \
    [column_snake $apb_band $column 0]]

  # A synchronizer's first stage at the end would drive scan_out straight from a foreign clock domain.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [synchronizer_first_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $tail
  }
  lappend chains $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 72 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A BUFx2 at the port, between the port's net and the chain. An input's buffer drives a new net, an
# output's drives the port's net. Repair would take it out again as a buffer that does not pay.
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
  $buffer setDoNotTouch 1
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

# STITCH
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
set orphans {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set order [lindex $chains $chain]

  # The RTL leaves these inputs unread, so the flow put no buffer on them.
  set previous [port_net $block "scan_in\[$port\]"]
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    set previous [port_buffer $block $previous scan_input_$port [$block findBTerm "scan_in\[$port\]"]]
  }

  set wire 0
  set last_x ""
  set apb_count 0
  foreach flop $order {
    lassign $flop inst x y on_apb
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_x ne ""} {
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    incr apb_count $on_apb
  }

  # The RTL ties each of these scan outputs low. The tie goes, and the last flop drives the port's buffer
  # through three more BUFx2. The chains end on pclk registers, clocked some 60 ps before the mean in
  # shift, and flat, where the output budget counts from a mean that takes in the partitions' registers,
  # scan_out[18] missed hold at FF by 0.4 ps, and by 0.5 ps with one buffer.
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  for {set stage 0} {$stage < 3} {incr stage} {
    set previous [port_buffer $block $previous scan_output_delay_${port}_$stage $out_bterm]
  }
  set out_net [port_net $block "scan_out\[$port\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    $out_bterm disconnect
    set port_side [odb::dbNet_create $block scan_output_$port]
    $out_bterm connect $port_side
    port_buffer $block $previous scan_output_$port $out_bterm $port_side
    lappend orphans [$driver getInst]
  } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [net_driver [$input getNet]]
    $input disconnect
    $input connect $previous
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      lappend orphans [$tie getInst]
    }
  } else {
    utl::error FLW 73 "scan_out\[$port\] has no tie or port buffer to replace."
  }
  puts $report [format "chain %d flops %d pclk_flops %d hops_um %.1f first %s last %s" $port [llength $order] \
    $apb_count [ord::dbu_to_microns $wire] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# Ties and the flops' own loop nets that nothing uses any more.
foreach inst [lsort -unique $orphans] {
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
