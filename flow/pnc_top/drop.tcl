set platform $::env(PLATFORM_DIR)
set views $::env(PART_VIEWS)

# PLACED TOP AT THE TYPICAL CORNER
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $views/pnc_part_typical.lib
read_db $::env(RESULTS)/3_place.odb
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which would stop the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# 1.25 times the planned 150 mW, shared out by plan, not by activity: each register file 0.75 mW, each
# partition 42.4 mW (its eight memories and a quarter of the logic outside the stripe), and the stripe's
# 16.9 mW over its cells by area.
set block [ord::get_db_block]
set stripe_mw 16.9
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pnc_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 42.4e-3
  } elseif {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.75e-3
  } else {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$stripe_mw * 1e-3 * $area / $cell_area}]
}

# SOURCES
# Each bump feeds its rail as a 16 um source on its pad.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set plan [open $::env(REPORTS)/bumps.txt]
  gets $plan
  set sources [open $::env(REPORTS)/drop_$net.vsrc w]
  while {[gets $plan line] >= 0} {
    lassign $line column row bump_net x y
    if {$bump_net eq $net} {
      puts $sources "$x, $y, $::env(BUMP_PAD), $volts"
    }
  }
  close $plan
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(REPORTS)/drop_$net.vsrc -voltage_file $::env(REPORTS)/drop_$net.csv
}
