include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.common.toml"]
design = "build/lock/source/designs/pnc_top.json"

# Release 1.7: the register lock as a metal-only ECO on release 1.6's routed top (the register lock note).
# The design and bench are the patched copy's (release 1.6's patch, then the lock's). The partitions are
# release 1.6's, with their views, GDS and sign-off run. This is the 1.2 GHz grade on the same layout.
[vars]
source = "build/lock/source"
previous = "build/flow/pnc_top/clamp"
lock = "build/flow/pnc_top/lock"
views = "$previous/abstract"

[files]
synth = "$lock/synth/pnc_top.v"
def = "$lock/results/asap7/pnc_top/base/6_final.def"
gds = "$lock/results/asap7/pnc_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_top.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top_shift.sdc"]
vars = { CLOCK_PERIOD = "833" }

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
report = "build/signoff/pnc_part_clamp_1200/report.json"

# WORKLOAD
# Sign-off's power runs the workload at the constraints' period.
[power]
workload = "+test=workload +period_ns=0.833"

# FROZEN LAYOUT
# Release 1.6's routed top: ports, placement, clock tree, base layers, pins, pin order and outline are
# kept, and M8, M9, their vias and the bump layer are held. The ECO routes on M2 to M7. The spare flop
# becomes a sink of the CONTROL clock gate's branch, which the clock tree comparison counts as a change.
[frozen]
start = "$previous/results/asap7/pnc_top/base/6_final.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad"]
except = ["spare_group00_sdfh_1"]
reason = "metal-only ECO of release 1.7 on the stripe's spare cells; the spare flop that holds LOCK joins the CONTROL clock gate's branch"

# ECO GOALS
# From the plan (the register lock note, What the router touches).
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
max = 60

# RELEASE 1.4 GOALS AT 1.2 GHZ
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 245.4

[[goal]]
figure = "die_area_um2"
max = 57331.5
