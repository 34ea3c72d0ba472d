include = "signoff/history_unit.limits.toml"
name = "history_unit-$variant"
design = "design.json"
[vars]
variant = "base"
[files]
synth = "build/flow/base/results/1_2_yosys.v"
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
