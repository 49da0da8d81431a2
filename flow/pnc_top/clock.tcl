# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the partitions and the register files on a macro tree of their own,
# clocked well apart from the stripe's registers. Their clock pins are taken off the clock net here.
# After the tree, the partitions get a branch of their own and the register files hang on the register
# tree (clock_built.tcl).
set ::partition_clock_pins {}
set ::register_file_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "pnc_part"} {
    set pin [$inst findITerm clk]
    lappend ::partition_clock_pins $pin
    $pin disconnect
  } elseif {$master_name eq "fakeregfile_32x46"} {
    foreach name {wclk rclk} {
      set pin [$inst findITerm $name]
      lappend ::register_file_clock_pins $pin
      $pin disconnect
    }
  }
}
utl::info FLW 90 "Taken off the clock net: [llength $::partition_clock_pins] partition and [llength $::register_file_clock_pins] register file clock pins."

# APB REGISTER TREE
# The tree builder stops at the test clock mux and would leave the APB registers behind it unbuffered.
# The mux's output and every gated net below it get a tree of their own here, before the main call
# builds clk and pclk. A gated net is buffered only when it is listed.
set block [ord::get_db_block]
set apb_nets {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend apb_nets [$output getNet]
    }
  }
}
set apb_nets [lsort -unique $apb_nets]
set pending $apb_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && $gated ni $apb_nets} {
      lappend apb_nets $gated
      lappend pending $gated
    }
  }
}
set apb_net_names [lmap net $apb_nets {$net getName}]
utl::info FLW 96 "APB clock nets for their own tree: [llength $apb_net_names]"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $apb_net_names
