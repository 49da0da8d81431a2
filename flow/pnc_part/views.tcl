# PARTITION VIEWS
# The top's timing view of the routed partition for one corner, and its LEF abstract with the slow one.
# Each corner has a session of its own: with both loaded, the fast view took the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set results $::env(RESULTS)
set corner_tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

# ROUTED PARTITION
read_db $results/6_final.odb

# The constraints carry no set_driving_cell, which the model would add to every arc through the clock
# port, where the top times its own buffer.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The top's tree reaches the clock pin. The model keeps the partition's own insertion delay in its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pnc_part_$corner -cell_name pnc_part $results/pnc_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/pnc_part.lef
}
