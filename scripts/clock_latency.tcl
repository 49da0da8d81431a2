set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# BOTH LEVELS
source [file dirname [info script]]/flat_block.tcl
read_flat_block $platform $corner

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
