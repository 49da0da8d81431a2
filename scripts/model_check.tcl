set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set view $::env(VIEW)
set table $::env(OUT)/${level}_${view}_${mode}_$corner.tsv

# LIBRARIES
# The cells drive the ports in both views, so they are read for the model as well.
source [file dirname [info script]]/flat_block.tcl
read_corner_libraries $platform $corner

# DESIGN
# The flat view is the routed netlist with its sign-off extraction, each partition copy's read at its
# path. The model view is a wrapper with the same ports around one instance of the Liberty cell.
if {$view eq "flat"} {
  read_verilog $::env(PART_NETLIST)
  if {$level eq "pnc_top"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $level
  read_spef $::env(SPEF)
  if {$level eq "pnc_top"} {
    set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
    if {[llength $partitions] != 4} {
      error "Found [llength $partitions] partitions in the top's netlist, expected 4."
    }
    foreach partition $partitions {
      read_spef -path $partition $::env(PART_SPEF)
    }
  }
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${level}_wrapper
  if {[llength [get_cells -quiet u_model]] != 1} {
    error "The wrapper holds no instance u_model."
  }
}

# CONSTRAINTS
# The mode's constraints with every port delay taken from the clock port's edge, as a chip times the
# block from its model. Read with the tree marked unbuilt, at_mean_arrival names no reference register.
# The model folds each clock's insertion into its checks, so a bound that ignores clock latency cannot
# be read from it. Both views count the latency in the reset and crossing bounds instead.
set source [open $::env(SDC)]
set constraints [regsub -all -- {\s-ignore_clock_latency} [read $source] ""]
close $source
set session_sdc $::env(OUT)/${level}_${view}_${mode}_$corner.sdc
set channel [open $session_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 0
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# WORST PATH A PORT
proc worst_path {kind direction port} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $kind -group_path_count 1 -sort_by_slack]
  }
  # A bound from a port also ends where constants block the way on. Such an end holds no check, has no
  # clock and has no arc in a model, so only clocked ends count.
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack] || abs($slack) >= 1e20} {
      continue
    }
    if {[get_property $path endpoint_clock] ne ""} {
      return $path
    }
  }
  return ""
}

proc path_row {direction port kind path} {
  set name [get_full_name $port]
  if {$path eq ""} {
    return [join [list $direction $name $kind none - -] "\t"]
  }
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
  if {$direction eq "from"} {
    set inner [get_full_name [get_property $path endpoint]]
  } else {
    set start [get_property $path startpoint]
    set inner [get_full_name $start]
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock ne ""} {
      set clock_name [get_name $start_clock]
    }
  }
  return [join [list $direction $name $kind [format "%.2f" [get_property $path slack]] $clock_name $inner] "\t"]
}

# PORT TABLE
# For each input the worst setup and hold slack of paths from it, for each output the worst of paths to
# it. A port with no constrained path has none.
set channel [open $table.part w]
puts $channel [join {direction port kind slack_ps clock inner} "\t"]
foreach port [all_inputs -no_clocks] {
  foreach kind {max min} {
    puts $channel [path_row from $port $kind [worst_path $kind from $port]]
  }
}
foreach port [all_outputs] {
  foreach kind {max min} {
    puts $channel [path_row to $port $kind [worst_path $kind to $port]]
  }
}
close $channel
file rename -force $table.part $table
puts "model_check $level $view $mode $corner: [llength [all_inputs -no_clocks]] inputs, [llength [all_outputs]] outputs"
