include = "signoff/mvbf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mvbf/base/1_2_yosys.v"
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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"
