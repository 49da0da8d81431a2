# EDIT AND PLACE
# COUNTER_CLEAR on the routed top of release 1.0. The new cells are made by name, wired to nets found by
# structure (register names, ports, the reset synchronizers), and placed beside what they drive with every
# released cell locked. Timing is repaired on new cells and on the nets that touch them alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE RECORD
write_net_signatures $::env(RESULTS_DIR)/eco_release_nets.txt
set out [open $::env(RESULTS_DIR)/eco_release_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    puts $out [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}
close $out
set ::released [read_released $::env(RESULTS_DIR)/eco_release_cells.txt]

# FILL OUT
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info ECO 1 "Fill cells taken out: $fillers"

# NETS BY STRUCTURE
# A port's logic reads the output of its input buffer, a plain or a hold buffer.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
      return [output_net [$iterm getInst]]
    }
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "no output on [$inst getName]"
}

# Each synchronized reset leaves its synchronizer's second stage through an inverter and the test mux
# (an OA222), then inverters and buffers. Nets after the mux are sorted by polarity, true meaning the
# active-low reset itself.
proc reset_nets {stage2} {
  set first [output_net [[ord::get_db_block] findInst $stage2]]
  set todo [list [list $first 0 0]]
  set high {}
  set low {}
  while {[llength $todo]} {
    lassign [lindex $todo 0] net polarity muxed
    set todo [lrange $todo 1 end]
    if {$muxed} {
      if {$polarity} { lappend high $net } else { lappend low $net }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        lappend todo [list [output_net $inst] [expr {!$polarity}] $muxed]
      } elseif {[string match BUF* $master]} {
        lappend todo [list [output_net $inst] $polarity $muxed]
      } elseif {[string match OA222* $master] && !$muxed} {
        lappend todo [list [output_net $inst] $polarity 1]
      }
    }
  }
  return [list [lsort -unique $high] [lsort -unique $low]]
}

lassign [reset_nets {u_reset.u_core_sync.stage2$_DFF_PN0_}] core_high core_low
lassign [reset_nets {u_reset.u_apb_sync.stage2$_DFF_PN0_}] apb_high apb_low
utl::info ECO 2 "Core reset nets: [llength $core_high] true, [llength $core_low] inverted; APB reset nets: [llength $apb_high] true"
if {![llength $core_high] || ![llength $core_low] || ![llength $apb_high]} {
  utl::error ECO 3 "A reset net was not found."
}

# Of a reset's nets, the one whose driver is nearest, other than the test mux's own output, whose load
# is on the reset's path into the APB read data.
proc nearest_reset {nets x y} {
  set best ""
  set distance 1e18
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    if {[string match OA222* [[$driver getMaster] getName]]} continue
    lassign [centre $driver] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} { utl::error ECO 8 "No buffered reset net among [llength $nets]." }
  return $best
}

# The sequential cells reached from a net through logic.
proc sinks {net} {
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        lappend found [$inst getName]
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]
                || [string match DLL* $master] || [[$inst getMaster] isBlock]}]
}

# NEW CELLS
proc cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error ECO 4 "Cannot make $name ($master)." }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $inst
}

# Verilog gives cells and nets one namespace, so the nets take a suffix.
proc wire {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  if {$net eq "NULL"} { utl::error ECO 5 "Cannot make net $name." }
  return $net
}

proc hook {inst pin net} {
  attach [$inst findITerm $pin] $net
}

# An inverter and a scan flop, each with its output net. The flops give QN alone.
proc inverter {name input output x y} {
  set inst [cell $name INVx1_ASAP7_75t_L $x $y]
  hook $inst A $input
  set net [wire $output]
  hook $inst Y $net
  return $net
}

proc register {name clock data output x y} {
  set inst [cell $name SDFHx1_ASAP7_75t_L $x $y]
  hook $inst CLK $clock
  hook $inst D $data
  set net [wire $output]
  hook $inst QN $net
  return [list $inst $net]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::eco_cells {}

# APB SIDE
# Word 0x044 is paddr[11:2] = 0001000100: paddr[8] and paddr[4] high, the other eight low.
set apb_leaf [$block findNet clknet_leaf_0__04320_]
lassign [centre [[$apb_leaf getFirstOutput] getInst]] apb_x apb_y
set apb_reset [nearest_reset $apb_high $apb_x $apb_y]
utl::info ECO 9 "APB reset taken from [$apb_reset getName]"

set high_bits [cell eco_decode_high OR5x1_ASAP7_75t_L $apb_x $apb_y]
foreach pin {A B C D E} bit {11 10 9 7 6} { hook $high_bits $pin [port_net paddr\[$bit\]] }
hook $high_bits Y [set high_net [wire eco_decode_high]]

set low_bits [cell eco_decode_low OR3x1_ASAP7_75t_L $apb_x $apb_y]
foreach pin {A B C} bit {5 3 2} { hook $low_bits $pin [port_net paddr\[$bit\]] }
hook $low_bits Y [set low_net [wire eco_decode_low]]

set zero_bits [cell eco_decode_zero NOR2x1_ASAP7_75t_L $apb_x $apb_y]
hook $zero_bits A $high_net
hook $zero_bits B $low_net
hook $zero_bits Y [set zero_net [wire eco_decode_zero]]

set access [cell eco_decode_access AND5x1_ASAP7_75t_L $apb_x $apb_y]
foreach pin {A B C D E} port {psel penable pwrite paddr[4] paddr[8]} { hook $access $pin [port_net $port] }
hook $access Y [set access_net [wire eco_decode_access]]

for {set n 0} {$n < 4} {incr n} {
  set data [cell eco_counter_clear_data_$n AND4x1_ASAP7_75t_L $apb_x $apb_y]
  hook $data A $access_net
  hook $data B $zero_net
  hook $data C [port_net pwdata\[$n\]]
  hook $data D $apb_reset
  hook $data Y [set data_net($n) [wire eco_counter_clear_data_$n]]

  lassign [register "u_apb.counter_clear\\\[$n\\\]\$_SDFF_PP0_" $apb_leaf $data_net($n) eco_counter_clear_low_$n \
    $apb_x $apb_y] apb_flop($n) clear_low($n)
}

# CORE SIDE
# Two synchronizer stages and the edge register for each counter, with inverters since the scan flops
# give QN alone. The new reset of counter n is core_reset_n and not (stage2 and not seen), one AOI21 on
# the inverted core reset.
estimate_parasitics -placement
set clk_mean [mean_arrival clk]
for {set n 0} {$n < 4} {incr n} {
  set icg [$block findInst "u_status.g_counter\\\[$n\\\].u_gate.u_icg"]
  lassign [centre $icg] x y

  set leaf [nearest_leaf $x $y clk $clk_mean 10]

  set in_net [inverter eco_clear_in_$n $clear_low($n) eco_clear_in_$n $x $y]
  lassign [register "u_status.u_clear_sync.stage1\\\[$n\\\]\$_DFF_P_" $leaf $in_net eco_clear_stage1_low_$n $x $y] \
    stage1 stage1_low
  set between_net [inverter eco_clear_between_$n $stage1_low eco_clear_between_$n $x $y]
  lassign [register "u_status.u_clear_sync.stage2\\\[$n\\\]\$_DFF_P_" $leaf $between_net eco_clear_stage2_low_$n $x $y] \
    stage2 stage2_low
  set stage2_net [inverter eco_clear_out_$n $stage2_low eco_clear_stage2_$n $x $y]
  lassign [register "u_status.clear_seen\\\[$n\\\]\$_DFF_P_" $leaf $stage2_net eco_clear_seen_low_$n $x $y] seen seen_low

  set gate [cell eco_counter_reset_$n AOI21x1_ASAP7_75t_L $x $y]
  hook $gate A1 $seen_low
  hook $gate A2 $stage2_net
  hook $gate B [nearest_reset $core_low $x $y]
  hook $gate Y [set reset_net($n) [wire eco_counter_reset_$n]]

  set core_flops($n) [list $stage1 $stage2 $seen]

  # Counter n's own reset gates: loads of the core reset whose logic reaches its 16 registers and its
  # clock gate alone.
  set targets [list [$icg getName]]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend targets "u_status.count\\\[[expr {16 * $n + $bit}]\\\]\$_SDFF_PP0_"
  }
  set moved 0
  set xs 0
  set ys 0
  foreach net $core_high {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match OA222* $master]} continue
      set reached [sinks [output_net $inst]]
      if {![llength $reached]} continue
      set inside 1
      foreach sink $reached {
        if {[lsearch -exact $targets $sink] < 0} { set inside 0 }
      }
      if {!$inside} continue
      attach $iterm $reset_net($n)
      lassign [centre $inst] cx cy
      incr xs $cx
      incr ys $cy
      incr moved
    }
  }
  utl::info ECO 6 "Counter $n: $moved reset pins moved to eco_counter_reset_$n"
  if {$moved != 17} { utl::error ECO 7 "Counter $n has $moved reset pins, not 16 registers and a clock gate." }
  $gate setLocation [expr {round($xs / $moved)}] [expr {round($ys / $moved)}]
}

# SCAN
# Each new flop joins the nearest chain of its clock after a flop that is followed by another flop, so
# that no chain ends on a synchronizer's first stage.
for {set n 0} {$n < 4} {incr n} {
  insert_in_chain $apb_flop($n)
  foreach flop $core_flops($n) { insert_in_chain $flop }
}

# SUPPLY
global_connect

# PLACEMENT
write_new_cells $::env(RESULTS_DIR)/eco_new_cells.txt
place_new_cells
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
hold_released
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_released
report_checks -through [get_pins -of_objects [get_nets eco_counter_reset_*]] -format full_clock_expanded
report_checks -to [get_pins */D -of_objects [get_cells -filter "name =~ *clear*"]] -group_path_count 4
write_new_cells $::env(RESULTS_DIR)/eco_new_cells.txt
place_new_cells
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/eco_placed.odb
