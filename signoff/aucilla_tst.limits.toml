# Aucilla-TST limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_128x64 = 1.5

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Ingress ports
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.410]

# Egress ports, mapper close by
[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.365]
load_ff = 5.0

# AHB-Lite port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff = 10.0

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Workload figures from the testbench
[[goal]]
figure = "bench_throughput_gbps"
min = 281.6

[[goal]]
figure = "bench_latency_cycles"
max = 395

[[goal]]
figure = "bench_reprovision_cycles"
max = 1100

# All 22 macros present
[[goal]]
figure = "macro_area_um2"
min = 6650

# Outline at RTL freeze: 9,702 um2 of standard cells and 6,661 um2 of macros after routing give a core of
# 152.9 x 214.0 um at 50% utilization and 1.4 tall to 1 wide, and a die of about 155.1 x 216.2 um
[[goal]]
figure = "die_area_um2"
max = 33600
