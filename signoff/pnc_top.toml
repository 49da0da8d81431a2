include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.common.toml"]
design = "designs/pnc_top.json"

# Release 2.1: the top laid out from main's RTL, which holds the lock and the core reset's repairs, around
# release 2.1's partition (the release 2.1 note).

# The partition's views are written from its routed database, copied into the top's run with its GDS.
# Its GDS is named where its own sign-off judged it.
# A trial run of the flow is judged with -D run=NAME.
[vars]
run = "main"
views = "build/flow/pnc_top/$run/abstract"

[files]
synth = "build/flow/pnc_top/$run/synth/pnc_top.v"
def = "build/flow/pnc_top/$run/results/asap7/pnc_top/base/6_final.def"
gds = "build/flow/pnc_top/$run/results/asap7/pnc_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/pnc_fault_pkg.sv", "tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/pnc_fault_pkg.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "pnc_part"
lef = "$views/pnc_part.lef"
gds = "build/flow/pnc_part/main/results/asap7/pnc_part/base/6_final.gds"
lib = { slow = "$views/pnc_part_slow.lib", typical = "$views/pnc_part_typical.lib", fast = "$views/pnc_part_fast.lib" }
# Each copy counts with the partition's power at this grade. Its 1.2 GHz run reads the same layout, so
# the run is named.
report = "build/signoff/pnc_part/report.json"

# RELEASE 1.4 GOALS
# Power. Release 1.2 removes at least 6.47 mW of logic power at the workload, so sign-off's power may
# read at most release 1.1's 226.32 mW less that (the power recovery plan, Goals).
[[goal]]
figure = "power_mw"
max = 219.8

# Area. Release 1.3's die, 138.24 x 414.72 um, four partitions of 129.6 um with 4.32 um on each side (the area
# recovery plan, Top outline).
[[goal]]
figure = "die_area_um2"
max = 57331.5
