include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.common.toml"]
design = "build/eco/source/designs/pnc_top.json"

# Release 1.1: COUNTER_CLEAR as a functional ECO on the routed top of release 1.0. The design, bench and
# memory models are the patched copy, the layout the ECO's, and the partitions the release's.
[vars]
source = "build/eco/source"
release = "build/flow/pnc_top/main"
views = "$release/abstract"
eco = "build/flow/pnc_top/counter_clear"

[files]
synth = "$eco/synth/pnc_top.v"
def = "$eco/results/asap7/pnc_top/base/6_final.def"
gds = "$eco/results/asap7/pnc_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/pnc_fault_pkg.sv", "$source/tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$source/tb/pnc_fault_pkg.sv", "$source/tb/models/fakeram7_256x34.sv"]

# The partition's layout is the release's. Its own sign-off on the patched copy stands for the levels check.
[[macro]]
name = "pnc_part"
lef = "$views/pnc_part.lef"
gds = "build/flow/pnc_part/main/results/asap7/pnc_part/base/6_final.gds"
lib = { slow = "$views/pnc_part_slow.lib", typical = "$views/pnc_part_typical.lib", fast = "$views/pnc_part_fast.lib" }
report = "build/signoff/pnc_part_counter_clear/report.json"

# COUNTER CLEAR CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.counter_clear"]
to = ["u_status.u_clear_sync.stage1"]
reason = "each COUNTER_CLEAR bit is a pclk register that holds its pulse for one pclk cycle, about ten clk cycles, and crosses alone through a two-stage synchronizer; the core acts on its rising edge"

# FROZEN LAYOUT
# The ECO starts from the release's routed top. Ports, pins and outline stay, and every released cell
# keeps its place. Fill gives way where the new cells are placed and is laid again around them.
[frozen]
start = "$release/results/asap7/pnc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO of release 1.1"

# ECO TARGETS
# From the change's plan: 40 logic cells and about 20 repair buffers added, none removed or moved, and
# about 90 nets routed again.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
