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

# Port budgets that the specification leaves to the implementation
# HRESETn comes from a register of the AHB system's reset controller beside the block.
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Scan ports take half of their chain's clock period in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in shift mode takes 40% of the 10 ns tester period.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
