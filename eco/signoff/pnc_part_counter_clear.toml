include = ["signoff/pnc_part.limits.toml", "signoff/pnc_part.sources.toml", "signoff/pnc_part.common.toml"]
design = "build/eco/source/designs/pnc_part.json"

# Release 1.1: the partition's released layout, judged again with the patched copy's RTL and bench, which
# the top's ECO configuration names. The layout and netlists are the release's.
[vars]
source = "build/eco/source"

[files]
synth = "build/flow/pnc_part/main/synth/pnc_part.v"
def = "build/flow/pnc_part/main/results/asap7/pnc_part/base/6_final.def"
gds = "build/flow/pnc_part/main/results/asap7/pnc_part/base/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["$source/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/models/fakeregfile_32x46.sv"]
