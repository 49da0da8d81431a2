# INPUTS
# DEF, SPEF and SDC of one mode, CORNER (slow, fast or typical) and the kit's platform folder.
# TYPICAL_LIMIT is sign-off's clock slew limit at the typical corner in ps (60 on ASAP7). A top adds its
# blocks' views in EXTRA_LEFS and EXTRA_LIBS, and LIMIT in ps where its SDC sets no clock-path limit.
foreach name {DEF SPEF SDC CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL no $name at $::env($name)"
    exit 1
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
set typical_limit [expr {[info exists ::env(TYPICAL_LIMIT)] ? $::env(TYPICAL_LIMIT) : 60.0}]
set platform $::env(PLATFORM_DIR)

# LIBRARIES AND LAYOUT
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
foreach name {EXTRA_LIBS EXTRA_LEFS} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
foreach library $::env(EXTRA_LIBS) { read_liberty $library }
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# LIMIT
# The SDC's clock-path limit holds at every corner, sign-off's own at the typical one.
set limit ""
set channel [open $::env(SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> value]} {
    set limit $value
  }
}
close $channel
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne "" && ($limit eq "" || $::env(LIMIT) < $limit)} {
  set limit $::env(LIMIT)
}
if {$corner eq "typical" && ($limit eq "" || $typical_limit < $limit)} {
  set limit $typical_limit
}

# CLOCK PINS
# Every input pin that the clock reaches: tree buffers, clock gates, muxes, registers and macros.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  puts "FAIL no clock pins found"
  exit 1
}

set worst ""
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "FAIL no slew at [get_full_name $pin]"
    exit 1
  }
  if {$worst eq "" || $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "OVER %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}

set mode [file rootname [file tail $::env(SDC)]]
set line [format "%s %s: %d clock pins, worst %.1f ps at %s" $corner $mode [llength $pins] $worst $worst_pin]
if {$limit eq ""} {
  puts "INFO $line, no limit at this corner"
} elseif {$over} {
  puts "FAIL $line, $over over $limit ps"
  exit 1
} else {
  puts "PASS $line, limit $limit ps"
}
