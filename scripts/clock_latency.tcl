set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# LIBRARIES
foreach flavour {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# FLAT NETLIST
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pnc_top
read_spef $::env(TOP_SPEF)
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $partition $::env(PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INSERTION DELAY
report_clock_latency -digits 1

# INPUT TRANSITIONS
set low 1e9
set high 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set slew [get_property $port slew_max]
  if {$name in {clk pclk}} {
    puts "TRANSITION $name $slew"
  } elseif {$slew < $low} {
    set low $slew
    set low_name $name
  }
  if {$name ni {clk pclk} && $slew > $high} {
    set high $slew
    set high_name $name
  }
}
puts "TRANSITION other inputs lowest $low at $low_name, highest $high at $high_name"
puts "CLOCK LATENCY DONE"
