# REGISTER LOCK ON SPARES
# Release 1.7 on the routed top of release 1.6, on metal alone (the register lock note). A spare flop on
# the CONTROL clock gate's branch holds LOCK, and twelve spare gates of the two APB groups gate the locked
# write enables and the COMMIT decision, raise pslverr on a locked write and read LOCK back. No cell is
# added, removed, moved or resized, and fill stays. The nets whose pins change lose their wires and are
# routed again on M2 to M7.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

# NAMED CELLS AND NETS
# Names keep the netlist's escapes in the database, so cells are matched without them. Each net of the
# plan must still have the driver that the plan names, so that a changed synthesis stops the edit here.
proc cell {name} {
  if {![dict exists $::plain_names $name]} {
    utl::error ECO 1 "Cell $name is missing."
  }
  return [dict get $::plain_names $name]
}

proc released_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 2 "Net $name is missing."
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    utl::error ECO 3 "Net $name is not driven by $master."
  }
  return $net
}

set write_access [released_net _04349_ AND3x1_ASAP7_75t_L]
set write_buffered [released_net net1862 BUFx5_ASAP7_75t_L]
set commit_setup [released_net _04995_ AND4x1_ASAP7_75t_L]
set not_refused [released_net _13700_ OR2x2_ASAP7_75t_L]
set error_next [released_net _13760_ NOR2xp33_ASAP7_75t_L]
set read_next [released_net _05027_ INVxp33_ASAP7_75t_L]
set read_next_low [released_net _05026_ OA222x2_ASAP7_75t_L]
set write_or_reset [released_net _04594_ OR2x2_ASAP7_75t_L]
set control_word [released_net _04592_ AND3x1_ASAP7_75t_L]
set data_bit1 [released_net _05304_ AND2x2_ASAP7_75t_L]
set reset_n [released_net _04344_ OA22x2_ASAP7_75t_L]
set reset [released_net _04345_ INVx1_ASAP7_75t_SL]
set upper_zero [released_net _04353_ INVxp33_ASAP7_75t_L]
set nibble_1 [released_net _04400_ INVxp33_ASAP7_75t_L]
set nibble_2 [released_net _04374_ AND3x2_ASAP7_75t_L]
set bit3_zero [released_net _04375_ INVxp33_ASAP7_75t_L]
set nibble_3 [released_net _04351_ AND3x1_ASAP7_75t_L]
set bits32_zero [released_net _04355_ INVxp33_ASAP7_75t_L]
set word_028 [released_net _04378_ AND4x1_ASAP7_75t_L]
set word_004 [released_net _04438_ AND3x1_ASAP7_75t_L]
set word_005 [released_net _04436_ AND3x1_ASAP7_75t_L]
set select [released_net net539 HB1xp67_ASAP7_75t_L]
set write [released_net net572 HB1xp67_ASAP7_75t_L]
set not_enable [released_net _04341_ INVxp33_ASAP7_75t_L]
set bypass_out [released_net _03117_ SDFHx1_ASAP7_75t_L]
set control_clock [released_net clknet_0__03920_ BUFx12f_ASAP7_75t_L]
set scan_enable [$block findNet scan_enable_leaf_19]

set bypass [cell {u_apb.bypass$_SDFF_PP0_}]
if {[[$bypass findITerm CLK] getNet] ne $control_clock || [[$bypass findITerm SE] getNet] ne $scan_enable} {
  utl::error ECO 4 "bypass is not on the CONTROL branch and scan_enable_leaf_19."
}
set chain_next [cell hold5641]
if {[[$chain_next findITerm A] getNet] ne $bypass_out} {
  utl::error ECO 5 "hold5641 does not follow bypass on its chain."
}

# The three write enables that LOCK leaves open: CONTROL, STATUS.BUSY's clear and COUNTER_CLEAR.
set open_loads [list [list [cell _14561_] A1] [list [cell _22473_] C] [list [cell _22629_] A]]
foreach load $open_loads {
  lassign $load inst pin
  if {[[$inst findITerm $pin] getNet] ne $write_buffered} {
    utl::error ECO 6 "[$inst getName]/$pin is not on the buffered write access."
  }
}
set locked_count [expr {[llength [$write_buffered getITerms]] - 1 - [llength $open_loads]}]
if {$locked_count != 31} {
  utl::error ECO 7 "The buffered write access reaches $locked_count locked enables, not 31."
}

# SPARES
# A spare is free while every input is on its group's tie net and no output has a net.
set spares {
  flop     spare_group00_sdfh_1
  inverter spare_group00_inv_0
  next     spare_group00_ao22_0
  open     spare_group00_ao21_0
  commit   spare_group01_ao21_0
  low      spare_group01_ao22_0
  upper    spare_group01_ao22_1
  word     spare_group01_or4_0
  refuse   spare_group01_and4_0
  allow    spare_group01_oai21_0
  error    spare_group01_aoi21_0
  shown    spare_group00_nand2_0
  read     spare_group00_oai21_0
}
foreach {role name} $spares {
  set inst [cell $name]
  regexp {^(spare_group\d+)_} $name -> group
  set low [$block findNet ${group}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      utl::error ECO 8 "$name is taken: [[$iterm getMTerm] getName] is not on ${group}_low."
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error ECO 9 "$name is taken: its output has a net."
    }
  }
  set spare($role) $inst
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

proc release {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $inst setDoNotTouch $held
}

proc new_net {name} {
  return [odb::dbNet_create $::block eco_lock_$name]
}

set lock_n [new_net state_n]
set lock [new_net state]
set lock_next [new_net next]
set write_open [new_net write_open]
set commit_open [new_net commit_open]
set words_low [new_net words_low]
set words_upper [new_net words_upper]
set locked_word [new_net locked_word]
set locked_write [new_net locked_write]
set allowed [new_net allowed]
set shown_n [new_net shown_n]

# Lock register on the CONTROL branch, after bypass on chain 17
hook $spare(flop) CLK $control_clock
hook $spare(flop) D $lock_next
hook $spare(flop) SE $scan_enable
hook $spare(flop) SI $bypass_out
hook $spare(flop) QN $lock_n
hook $chain_next A $lock_n
hook $spare(inverter) A $lock_n
hook $spare(inverter) Y $lock

# Next state, lock and rst_n or rst_n and pwdata[1]
hook $spare(next) A1 $lock
hook $spare(next) A2 $reset_n
hook $spare(next) B1 $data_bit1
hook $spare(next) B2 $reset_n
hook $spare(next) Y $lock_next

# Write access gated by LOCK
hook $spare(open) A1 $write_access
hook $spare(open) A2 $lock_n
hook $spare(open) Y $write_open
hook [cell rebuffer1867] A $write_open
foreach load $open_loads {
  lassign $load inst pin
  hook $inst $pin $write_access
}

# COMMIT decision gated by LOCK
set commit_loads {}
foreach iterm [$commit_setup getITerms] {
  if {[$iterm isInputSignal]} {
    lappend commit_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
hook $spare(commit) A1 $commit_setup
hook $spare(commit) A2 $lock_n
hook $spare(commit) Y $commit_open
foreach load $commit_loads {
  lassign $load inst pin
  hook $inst $pin $commit_open
}

# Locked words
hook $spare(low) A1 $nibble_2
hook $spare(low) A2 $bit3_zero
hook $spare(low) B1 $nibble_3
hook $spare(low) B2 $bits32_zero
hook $spare(low) Y $words_low
hook $spare(upper) A1 $upper_zero
hook $spare(upper) A2 $nibble_1
hook $spare(upper) B1 $upper_zero
hook $spare(upper) B2 $words_low
hook $spare(upper) Y $words_upper
hook $spare(word) A $words_upper
hook $spare(word) B $word_028
hook $spare(word) C $word_004
hook $spare(word) D $word_005
hook $spare(word) Y $locked_word

# pslverr on a locked write at the setup phase
hook $spare(refuse) A $select
hook $spare(refuse) B $write
hook $spare(refuse) C $not_enable
hook $spare(refuse) D $locked_word
hook $spare(refuse) Y $locked_write
hook $spare(allow) A1 $locked_write
hook $spare(allow) A2 $commit_setup
hook $spare(allow) B $lock
hook $spare(allow) Y $allowed
release [cell _22688_] Y
hook $spare(error) A1 $not_refused
hook $spare(error) A2 $allowed
hook $spare(error) B $reset
hook $spare(error) Y $error_next

# LOCK read in CONTROL bit 1
hook $spare(shown) A $lock
hook $spare(shown) B $control_word
hook $spare(shown) Y $shown_n
release [cell _14954_] Y
hook $spare(read) A1 $shown_n
hook $spare(read) A2 $write_or_reset
hook $spare(read) B $read_next_low
hook $spare(read) Y $read_next

# RECORD
# Each spare's longest branch to a pin that was on its net before the edit, and the flop's clock stub.
set taken [open $::env(RESULTS_DIR)/eco_spares_taken.txt w]
set record [open $::env(REPORTS_DIR)/eco_choices.rpt w]
puts $record "spare role x_um y_um longest_branch_um"
foreach {role name} $spares {
  set inst $spare($role)
  puts $taken $name
  lassign [$inst getLocation] x y
  set longest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set best ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match eco_lock_* [$net getName]] || [string match spare_* [$other_inst getName]]} continue
      lassign [$other_inst getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best ne ""} {
      set longest [expr {max($longest, $best)}]
    }
  }
  puts $record [format "%s %s %.2f %.2f %.1f" $name $role [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($longest) / $dbu}]]
}
lassign [$spare(flop) getLocation] fx fy
lassign [[cell clkbuf_0__03920_] getLocation] bx by
set stub [expr {double(abs($fx - $bx) + abs($fy - $by)) / $dbu}]
puts $record [format "clock stub %.1f um from clkbuf_0__03920_" $stub]
close $taken
close $record
if {$stub > 15.0} {
  utl::error ECO 10 "The flop's clock stub is $stub um, over 15 um."
}

# CELLS UNCHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    utl::error ECO 11 "Cell $name is new."
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error ECO 12 "Cell $name changed master, place or orientation."
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  utl::error ECO 13 "Cells were removed."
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
utl::info ECO 14 "Nets routed again: [llength $changed]"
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
