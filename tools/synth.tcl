# ARGUMENTS
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF).
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz] 0]
}
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and the scan swap finds an SDFH for each.
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Registers stay as written, also constant and equal ones, so that they pair by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LAYOUT ESTIMATE
# The estimate leaves out the constraints' 5% derate, and the routed partition came out about 50 ps
# slower than estimated, so synthesis counts the derate and aims at 95% of the period.
set_layout_estimate -figures {derate 0.05 aim 0.95}

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

set_thread_count $::env(NUM_CORES)
synthesize -effort high -stages $out/stages -removed $out/removed.txt

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
