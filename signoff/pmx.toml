include = "signoff/pmx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pmx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pmx/base/6_final.odb"
gds = "build/flow/results/asap7/pmx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pmx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pmx_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
