# INPUTS
set platform $::env(PLATFORM_DIR)
set run [expr {[info exists ::env(PART_RUN)] ? $::env(PART_RUN) : "main"}]
set results $::env(TRIAL_BUILD)/flow/pnc_part/$run/results/asap7/pnc_part/base
set project [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set shift [setting TRIAL_SHIFT 0]
set places_from [setting TRIAL_PLACES_FROM ""]
set without_spares [setting TRIAL_WITHOUT_SPARES 0]
set tree_args [setting TRIAL_ARGS {-buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_sink_slew 45 -max_skew 30}]

proc fail {text} {
  puts "CLOCK TREE TRIAL FAIL $text"
  exit 1
}
foreach file [list $results/3_place.odb $results/3_place.sdc] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# LIBRARIES AS THE FLOW READS THEM
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_*.lib*]] {
      if {![string match *FAKE* $library]} {
        read_liberty -corner $corner $library
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x34.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# SPARE GROUPS OUT
set removed 0
if {$without_spares} {
  foreach net [$block getNets] {
    if {[string match spare_group* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_group* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_group* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {$removed == 0} {
    fail "no spare cells to take out"
  }
}

# REGISTER PLACES
proc is_register {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_group* [$inst getName]]}]
}
set moved 0
if {$places_from ne ""} {
  set def $places_from/flow/pnc_part/$run/results/asap7/pnc_part/base/3_place.def
  if {![file readable $def]} {
    fail "no file $def"
  }
  set orients {N R0 S R180 FS MX FN MY}
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+SDF\S*\s.*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $line -> name x y orient]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [is_register $inst]} {
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  close $channel
  if {$moved == 0} {
    fail "no register places in $def"
  }
}
if {$shift != 0} {
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift * $site}] $y
      incr moved
    }
  }
}

# TREE STEP
source $project/flow/pnc_part/clock.tcl
# TRIAL_HOOK changes the design after the pre-tree hook.
if {[setting TRIAL_HOOK ""] ne ""} {
  source $::env(TRIAL_HOOK)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_clock_inverters
clock_tree_synthesis {*}$tree_args
estimate_parasitics -placement

# RESULT
source $project/flow/pnc_part/clock_report.tcl
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_group* $name] || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set value [clock_arrival $pin slow]
  if {$value eq ""} {
    fail "no arrival at $name"
  }
  lappend arrivals $value
}
set masters {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    dict incr masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [$block findInst clkbuf_0_clk]
set branch [[[lindex [lsearch -all -inline -not [[[$root findITerm Y] getNet] getITerms] \
  [$root findITerm Y]] 0] getInst] getLocation]
lassign [$root getLocation] root_x root_y
lassign $branch branch_x branch_y
set port_to_root [expr {(abs($root_x - [$port_box xMin]) + abs($root_y - [$port_box yMin])) / double($dbu)}]
set root_to_branch [expr {(abs($branch_x - $root_x) + abs($branch_y - $root_y)) / double($dbu)}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "TRIAL build %s shift %d moved %d spares_out %d mean_ps %.1f min_ps %.1f max_ps %.1f root_um %.1f %.1f port_to_root_um %.1f root_to_branch_um %.1f BUFx12 %d BUFx12f %d" \
  [file tail $::env(TRIAL_BUILD)] $shift $moved $removed $mean [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  $port_to_root $root_to_branch [expr {[dict exists $masters BUFx12] ? [dict get $masters BUFx12] : 0}] \
  [expr {[dict exists $masters BUFx12f] ? [dict get $masters BUFx12f] : 0}]]
