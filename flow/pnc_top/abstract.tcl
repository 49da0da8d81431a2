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

# PLACED PARTITION
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_db $::env(PART_DB)

# The constraints carry no set_driving_cell, since the model would add the clock port's driver to
# every arc and the top already times its own buffer there.
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name pnc_part_$corner -cell_name pnc_part $out/pnc_part_$corner.lib

# LAYOUT VIEW
# Every layer the partition uses is blocked over its whole area, since its signal wires are not drawn yet.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pnc_part.lef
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
