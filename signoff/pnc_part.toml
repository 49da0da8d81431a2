include = ["signoff/pnc_part.limits.toml", "signoff/pnc_part.sources.toml", "signoff/pnc_part.common.toml"]
design = "designs/pnc_part.json"

# A trial run of the flow is judged with -D run=NAME.
[vars]
run = "main"

[files]
synth = "build/flow/pnc_part/$run/synth/pnc_part.v"
def = "build/flow/pnc_part/$run/results/asap7/pnc_part/base/6_final.def"
gds = "build/flow/pnc_part/$run/results/asap7/pnc_part/base/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# The top's register files, simulated in the top's bench around this partition.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
