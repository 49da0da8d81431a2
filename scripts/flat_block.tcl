# CORNER LIBRARIES
# One corner a session, as sign-off times them. The memories have a typical view alone.
proc read_corner_libraries {platform corner} {
  foreach flavour {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
      if {![string match *FAKE* $library]} {
        read_liberty $library
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
}

# BOTH LEVELS
# The top's final netlist instantiates the partition's, so the partitions are timed through their own
# cells and clock tree instead of their timing model. Each copy reads the partition's SPEF at its path.
proc read_flat_block {platform corner} {
  read_corner_libraries $platform $corner
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design pnc_top
  set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "Found [llength $partitions] partitions in the top's netlist, expected 4."
  }
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  return $partitions
}
