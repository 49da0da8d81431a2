include = ["signoff/pnc_part.limits.toml", "signoff/pnc_part.sources.toml", "signoff/pnc_part.common.toml"]
design = "designs/pnc_part.json"

# Release 2.1 at the 1.2 GHz grade, judged on the same layout as the specification's grade (the speed
# grade plan).
# A trial run of the flow is judged with -D run=NAME.
[vars]
run = "main"

[files]
synth = "build/flow/pnc_part/$run/synth/pnc_part.v"
def = "build/flow/pnc_part/$run/results/asap7/pnc_part/base/6_final.def"
gds = "build/flow/pnc_part/$run/results/asap7/pnc_part/base/6_final.gds"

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
model = ["tb/models/fakeram7_256x34.sv"]

# The top's register files, simulated in the top's bench around this partition.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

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
max = 56.4

# The outline stays release 1.3's (the area recovery plan, Partition outline).
[[goal]]
figure = "die_area_um2"
max = 11197.5
