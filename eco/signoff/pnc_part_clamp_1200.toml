include = ["signoff/pnc_part.limits.toml", "signoff/pnc_part.sources.toml", "signoff/pnc_part.common.toml"]
design = "build/eco/source/designs/pnc_part.json"

# Release 1.6: the symmetric clamp as a metal-only ECO on release 1.5's routed partition (the symmetric
# clamp note). The design and bench are the patched copy's, files.synth the patched RTL's synthesis, and
# the layout the ECO's. This is the 1.2 GHz grade on the same layout.
[vars]
source = "build/eco/source"
release = "build/flow/pnc_part/main/results/asap7/pnc_part/base"
eco = "build/flow/pnc_part/clamp"

[files]
synth = "$eco/synth/pnc_part.v"
def = "$eco/results/asap7/pnc_part/base/6_final.def"
gds = "$eco/results/asap7/pnc_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_part.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_part_shift.sdc"]
vars = { CLOCK_PERIOD = "833" }

# STRIPE INTERFACE
# At 833 ps the partition keeps its 200 ps and the stripe and channel give up 97 ps.
[[timing.port]]
name = ["din_valid", "din_frame", "srf_*", "cfg_*", "rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.523]

[[timing.port]]
name = ["pil_*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.493]

[[macro]]
name = "fakeram7_256x34"
model = ["$source/tb/models/fakeram7_256x34.sv"]

# The top's register files, simulated in the top's bench around this partition.
[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/models/fakeregfile_32x46.sv"]

# WORKLOAD
# Sign-off's power runs the workload at the constraints' period.
[power]
workload = "+test=workload +period_ns=0.833"

# FROZEN LAYOUT
# Only metal changes: ports, placement, the base layers with fill, the clock tree, pins, pin order and
# outline are release 1.5's. The layers list names the layers whose wires, vias and fill are held, so it
# names none: every routing layer and via is free.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 1.6 on the spare cells of release 1.5"

# ECO GOALS
# From the plan, set before the ECO ran: no cell added, removed or moved, and 192 nets routed again with
# room for a quarter more that the router moves (the symmetric clamp note, Sign-off configurations and
# goals).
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
max = 240

# RELEASE 1.4 GOALS AT 1.2 GHZ
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 56.4

[[goal]]
figure = "die_area_um2"
max = 11197.5
