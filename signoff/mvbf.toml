include = "signoff/mvbf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mvbf/base/1_synth.v"
odb = "build/flow/results/asap7/mvbf/base/6_final.odb"
gds = "build/flow/results/asap7/mvbf/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/mvbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvbf_shift.sdc"]
