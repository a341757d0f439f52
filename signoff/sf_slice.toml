# Hepatica-SF slice, frozen revision
include = "signoff/sf_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_slice/base/6_final.odb"
gds = "build/flow/results/asap7/sf_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# modes
[[mode]]
name = "func"
sdc = ["flow/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sf_slice.shift.sdc"]

[power]
workload = "test=workload"
mode = "func"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the floorplan and placement steps, after synthesis"
