# INPUTS
# The routed top's DEF, its SPEF of one corner, the functional SDC, CORNER and the partition's views in
# EXTRA_LEFS and EXTRA_LIBS. Writes the hold requirement that the partition's view sets at each
# din_data pin of the four copies, as the top's timer takes it on the worst hold path to that pin.
foreach name {DEF SPEF SDC CORNER PLATFORM_DIR EXTRA_LIBS EXTRA_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PORT HOLD FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(PLATFORM_DIR)

# LIBRARIES AND LAYOUT
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
foreach library $::env(EXTRA_LIBS) { read_liberty $library }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# HOLD REQUIREMENT
set pins [get_pins u_part*/din_data*]
if {[llength $pins] != 512} {
  puts "PORT HOLD FAIL [llength $pins] din_data pins, not 512"
  exit 1
}
set report [file join [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}] port_hold_$corner_tag.rpt]
report_checks -path_delay min -to $pins -group_path_count 512 -endpoint_path_count 1 -digits 2 > $report
set channel [open $report]
set text [read $channel]
close $channel
set values {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $line -> value]} {
    lappend values $value
  }
}
if {[llength $values] != 512} {
  puts "PORT HOLD FAIL [llength $values] hold requirements read, not 512"
  exit 1
}
set values [lsort -real $values]
set mean [expr {[tcl::mathop::+ {*}$values] / 512.0}]
puts [format "PORT HOLD din_data %s pins 512 least %.1f mean %.1f most %.1f ps" $corner_tag \
  [lindex $values 0] $mean [lindex $values end]]
