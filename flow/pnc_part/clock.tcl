# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the delay-line macros on a tree of their own, clocked well apart from the
# registers. Their clock pins are taken off the clock net here and hung on the register tree once it is
# built (clock_built.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set pin [$inst findITerm clk]
    lappend ::macro_clock_pins [list $inst [$pin getNet]]
    $pin disconnect
  }
}
utl::info FLW 60 "Macro clock pins taken off the clock net: [llength $::macro_clock_pins]"
