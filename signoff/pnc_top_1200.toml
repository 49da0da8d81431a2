include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.common.toml"]
design = "designs/pnc_top.json"

# Release 2.1 at the 1.2 GHz grade, judged on the same layout as the specification's grade (the speed grade plan).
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
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top_shift.sdc"]
vars = { CLOCK_PERIOD = "833" }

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
# Each copy counts with the partition's power at this grade. Its 1.075 GHz run reads the same layout,
# so the run is named.
report = "build/signoff/pnc_part_1200/report.json"

# WORKLOAD
# Sign-off's power runs the workload at the constraints' period.
[power]
workload = "+test=workload +period_ns=0.833"

# RELEASE 1.4 GOALS
# The speed grade plan, Goals: the period, and release 1.3's power goal scaled with the clock.
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 245.4

# The die stays release 1.3's (the area recovery plan, Top outline).
[[goal]]
figure = "die_area_um2"
max = 57331.5
