set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES
# One corner a session, so that the fast view keeps the fast clock-to-output.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

# PARTITION
# A routed partition comes with its extraction (PART_SPEF) and its built clock tree. A placed one is timed
# from placement estimates with an ideal clock.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_db $::env(PART_DB)
set routed [expr {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""}]

# The constraints carry no set_driving_cell, since the model would add the clock port's driver to
# every arc and the top already times its own buffer there.
set ::clock_tree_built $routed
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PART_SPEF)
  set_clock_latency -source 0 [all_clocks]
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# With a routed partition the model keeps its own insertion delay in every arc through the clock pin.
write_timing_model -library_name pnc_part_$corner -cell_name pnc_part $out/pnc_part_$corner.lib

# INSERTION DELAY
# Mean clock arrival at the partition's registers from its clock pin, which the top's tree balances
# against. Zero for a placed partition, whose clock is ideal.
set arrivals {}
if {$routed} {
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
}
set insertion [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
set channel [open $out/pnc_part_insertion_$corner.txt w]
puts $channel [format "%.1f %d" $insertion [llength $arrivals]]
close $channel

# LAYOUT VIEW
# Every layer the partition uses is blocked over its whole area, since the top routes over it on M7 alone.
# The blockages reach 23 nm past the south edge and cover the M3 pins there, which left the router no
# access point on any of them. They are cut back to the edge, and on M3 to 0.1 um above it, so that the
# top's wires reach each pin on M3 from the channel.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pnc_part.lef.bloated
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set source [open $out/pnc_part.lef.bloated]
  set target [open $out/pnc_part.lef w]
  set in_obstruction 0
  set layer ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set bottom [expr {$layer eq "M3" ? 0.1 : 0.0}]
      set line [format "%sRECT  %s %s %s %s ;" $indent $x1 [expr {max($y1, $bottom)}] $x2 [expr {min($y2, $height)}]]
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $out/pnc_part.lef.bloated
}

# MACRO COLUMNS
# The top keeps its M7 signal corridors over these, so they are read from the placed partition.
if {$corner eq "slow"} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set channel [open $out/pnc_part_columns.txt w]
  puts $channel [lsort -unique -real -index 0 $columns]
  close $channel
}
