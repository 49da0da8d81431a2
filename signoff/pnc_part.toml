include = ["signoff/pnc_part.limits.toml", "signoff/pnc_part.sources.toml", "signoff/pnc_part.common.toml"]
design = "designs/pnc_part.json"

# Release 2.1: the partition laid out from main's RTL, which holds the clamp (the release 2.0 note) and is
# release 2.0's (the release 2.1 note).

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

[[mode]]
name = "shift"
sdc = ["constraints/pnc_part_shift.sdc"]

# STRIPE INTERFACE
# The stripe and channel take 500 ps of the 700 ps between levels at 930 ps.
[[timing.port]]
name = ["din_valid", "din_frame", "srf_*", "cfg_*", "rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.620]

[[timing.port]]
name = ["pil_*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# The top's register files, simulated in the top's bench around this partition.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# RELEASE 1.4 GOALS
# Power. The power recovery plan takes the whole cut in the partitions, 6.47 / 4 = 1.62 mW a copy,
# from release 1.1's 52.15 mW (the power recovery plan, Goals).
[[goal]]
figure = "power_mw"
max = 50.5

# Area. Release 1.3's core, 129.6 x 86.4 um, the one width on the 8.64 um grid that meets the utilization
# band and the aspect ratio at one macro column's height (the area recovery plan, Partition outline).
[[goal]]
figure = "die_area_um2"
max = 11197.5
