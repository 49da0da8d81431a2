include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.common.toml"]
design = "build/eco/source/designs/pnc_top.json"

# Release 1.6: the symmetric clamp as a metal-only ECO on release 1.5's partition (the symmetric clamp
# note). The top's database is release 1.5's, and its run folder holds copies of it with the GDS merged
# again around the ECO's partition. The design and bench are the patched copy's, and the partition's
# views, GDS and sign-off run are the ECO's.
[vars]
source = "build/eco/source"
release = "build/flow/pnc_top/main"
eco = "build/flow/pnc_top/clamp"
views = "$eco/abstract"

[files]
synth = "$release/synth/pnc_top.v"
def = "$eco/results/asap7/pnc_top/base/6_final.def"
gds = "$eco/results/asap7/pnc_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/pnc_fault_pkg.sv", "$source/tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$source/tb/pnc_fault_pkg.sv", "$source/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "pnc_part"
lef = "$views/pnc_part.lef"
gds = "build/flow/pnc_part/clamp/results/asap7/pnc_part/base/6_final.gds"
lib = { slow = "$views/pnc_part_slow.lib", typical = "$views/pnc_part_typical.lib", fast = "$views/pnc_part_fast.lib" }
report = "build/signoff/pnc_part_clamp/report.json"

# FROZEN LAYOUT
# The top's own layout is release 1.5's: ports, netlist, placement, clock tree, base layers, pins, pin
# order and outline, and no layer is free: the layers list holds the wires, vias and fill of every
# routing layer. Only the partition inside it changes.
[frozen]
start = "$release/results/asap7/pnc_top/base/6_final.def"
keep = ["ports", "netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8",
          "V9", "Pad"]
reason = "metal-only ECO of release 1.6 inside the partitions; the top is release 1.5's"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# RELEASE 1.4 GOALS
[[goal]]
figure = "power_mw"
max = 219.8

[[goal]]
figure = "die_area_um2"
max = 57331.5
