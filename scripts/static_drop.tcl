set setup $::env(SETUP)
set out $::env(OUT)

# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# Ohms per square of each metal and ohms per cut of each via, as sign-off's drop analysis takes them.
# M1 to M7 are the platform's RC values per micron times the layer's width, and the vias its values
# per cut. The platform gives M8 and M9 none, and they take M7's 0.401, above the extraction rules'
# 0.338 and 0.356. OHMS may name other values, layer by layer.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
if {[info exists ::env(OHMS)]} {
  set ohms [dict merge $ohms $::env(OHMS)]
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# CASES
# Each case sets every instance's power from its table, then solves each rail from its sources.
set currents {}
if {[info exists ::env(CURRENT_CASES)]} {
  set currents $::env(CURRENT_CASES)
}
foreach case $::env(CASES) {
  set watts [dict create]
  set table [open $setup/$case.power]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name value
    dict set watts $name $value
  }
  close $table
  set powered 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
      incr powered
    }
  }
  if {$powered != [dict size $watts]} {
    puts "Error: $case gives [dict size $watts] instances a power, and $powered of them are in the layout"
    exit 1
  }
  puts "$case: $powered instances, [llength [$block getInsts]] in the layout"

  file mkdir $out/$case
  foreach {net volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set options [list -net $net -voltage_file $out/$case/$net.voltage.csv]

    # SOURCES
    # Source boxes become the net's one pin, which the solver meshes into the metal beneath, as sign-off
    # takes its sources. A source file ties each point to the one nearest node of the top layer instead,
    # which put our partition up to 0.16 mV off sign-off's tables in release 1.2, and the top 0.69 mV off
    # in release 1.3. The net's own pins lie on its straps and pads and are dropped.
    if {[file exists $setup/${case}_$net.boxes]} {
      set supply [$block findNet $net]
      set term [lindex [$supply getBTerms] 0]
      if {$term eq ""} {
        puts "Error: $net has no pin to take the sources"
        exit 1
      }
      foreach other [$supply getBTerms] {
        foreach pin [$other getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
      set pin [odb::dbBPin_create $term]
      set boxes [open $setup/${case}_$net.boxes]
      while {[gets $boxes line] >= 0} {
        lassign $line layer x0 y0 x1 y1
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
      }
      close $boxes
      $pin setPlacementStatus FIRM
      puts "$case $net: [llength [$pin getBoxes]] source boxes"
    } else {
      lappend options -vsrc $setup/${case}_$net.vsrc
    }
    if {$case in $currents} {
      lappend options -enable_em -em_outfile $out/$case/$net.current.csv
    }
    analyze_power_grid {*}$options
  }
}
puts "STATIC DROP DONE"
