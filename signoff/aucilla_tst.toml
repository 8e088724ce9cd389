# Aucilla-TST sign-off configuration

include = "signoff/aucilla_tst.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/aucilla_tst/base/1_2_yosys.v"
odb = "build/flow/results/asap7/aucilla_tst/base/6_final.odb"
gds = "build/flow/results/asap7/aucilla_tst/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# Scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# Workload for power
[power]
workload = "test=workload"
