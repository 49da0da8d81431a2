include = "signoff/pnc_top.limits.toml"
design = "designs/pnc_top.json"

[files]
synth = "build/flow/pnc_top/main/synth/pnc_top.v"
def = "build/flow/pnc_top/main/results/asap7/pnc_top/base/6_final.def"
gds = "build/flow/pnc_top/main/results/asap7/pnc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "pnc_part"
lef = "build/flow/pnc_part/main/results/asap7/pnc_part/base/pnc_part.lef"
gds = "build/flow/pnc_part/main/results/asap7/pnc_part/base/6_final.gds"
lib = { slow = "build/flow/pnc_part/main/results/asap7/pnc_part/base/pnc_part_slow.lib", fast = "build/flow/pnc_part/main/results/asap7/pnc_part/base/pnc_part_fast.lib" }
