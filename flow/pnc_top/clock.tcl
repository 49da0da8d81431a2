# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
