# PLACED DESIGN
set results $::env(RESULTS)
foreach corner_file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] {
  if {![string match *FAKE* $corner_file]} {
    read_liberty $corner_file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
read_db $results/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTABILITY
# The router's own trial routes a copy on M2 to M6 and names the crowded places.
set_routing_layers -signal M2-M6 -clock M4-M6
set clean [check_routability -report_file $::env(REPORT)]
puts "Routability at $::env(STAGE): [expr {$clean ? {clean} : {congested}}]"
