set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source [file dirname [info script]]/flat_block.tcl

# DESIGN
# The top reads both levels' netlists, each partition copy with its own SPEF, so that the delays into
# and inside the copies come from the one flat timing. The partition alone reads its own.
if {$::env(LEVEL) == "pnc_top"} {
  read_flat_block $platform $corner
} else {
  read_corner_libraries $platform $corner
  read_verilog $::env(PART_NETLIST)
  link_design pnc_part
  read_spef $::env(PART_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# DELAYS
# SDF_OPTIONS adds the router's own options of write_sdf.
set options {}
if {[info exists ::env(SDF_OPTIONS)]} {
  set options $::env(SDF_OPTIONS)
}
report_checks -path_delay max -group_path_count 1 -format end
write_sdf -digits 2 {*}$options $::env(SDF)
puts "instances [llength [get_cells -hierarchical *]]"
