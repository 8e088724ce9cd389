# Aucilla-TST sign-off configuration

include = ["signoff/aucilla_tst.limits.toml", "signoff/aucilla_tst.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/aucilla_tst/base/1_2_yosys.v"
odb = "build/flow/results/asap7/aucilla_tst/base/6_final.odb"
gds = "build/flow/results/asap7/aucilla_tst/base/6_final.gds"

# Release 2.0 recovery targets of the specification
# The die cap is on the outline check's basis, which counts the taps with the routed standard cells.
[[goal]]
figure = "cell_area_um2"
max = 8800

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.0

[[goal]]
figure = "power_mw"

[[goal]]
figure = "die_area_um2"
max = 32200

# Hazards of the design review, each planted where the bench must catch it
# S1: carried resets synchronized on release only
[[fault]]
patch = "tests/faults/reset_release_only.patch"
fails = "bench:run/test=reset_cross"

# S2: ingress gate closing after one invalid frame
[[fault]]
patch = "tests/faults/ingress_gate_one_frame.patch"
fails = "bench:run/test=idle"

# S3: request write waiting while armed and full
[[fault]]
patch = "tests/faults/armed_full_wait.patch"
fails = "bench:run/test=ahb"

# S4: CLEAR executing while a swap is armed
[[fault]]
patch = "tests/faults/clear_while_armed.patch"
fails = "bench:run/test=swap"

# R1: add's read ahead of the previous add's write
[[fault]]
patch = "tests/faults/add_read_before_write.patch"
fails = "bench:run/test=remove"

# Held enable slot loading late after a swap from an empty configuration
[[fault]]
patch = "tests/faults/held_slot_late.patch"
fails = "bench:run/test=swap"

# E1: AHB outputs forced idle by the raw fab_rst_n pin in the cycle before the first fab_clk edge of the reset
[[fault]]
patch = "tests/faults/reset_outputs_from_pin.patch"
fails = "bench:run/test=reset_fab"

# G1: a valid-array part gate that misses the in-order clear of its part
[[fault]]
patch = "tests/faults/egress_part_gate_no_clear.patch"
fails = "bench:run/test=remove"

# C1: a request FIFO entry gate that opens on another entry's write
[[fault]]
patch = "tests/faults/entry_gate_any_write.patch"
fails = "bench:run/test=workload"

# Hand-off views, written by make handoff
[[rebuilt]]
committed = "handoff/aucilla_tst.lef"
built = "build/handoff/aucilla_tst.lef"

[[rebuilt]]
committed = "handoff/aucilla_tst_slow.lib"
built = "build/handoff/aucilla_tst_slow.lib"

[[rebuilt]]
committed = "handoff/aucilla_tst_fast.lib"
built = "build/handoff/aucilla_tst_fast.lib"

[[rebuilt]]
committed = "handoff/aucilla_tst_typical.lib"
built = "build/handoff/aucilla_tst_typical.lib"

[[rebuilt]]
committed = "handoff/func_slow.sdc"
built = "build/handoff/func_slow.sdc"

[[rebuilt]]
committed = "handoff/func_typical.sdc"
built = "build/handoff/func_typical.sdc"

[[rebuilt]]
committed = "handoff/func_fast.sdc"
built = "build/handoff/func_fast.sdc"

[[rebuilt]]
committed = "handoff/scan_shift_slow.sdc"
built = "build/handoff/scan_shift_slow.sdc"

[[rebuilt]]
committed = "handoff/scan_shift_typical.sdc"
built = "build/handoff/scan_shift_typical.sdc"

[[rebuilt]]
committed = "handoff/scan_shift_fast.sdc"
built = "build/handoff/scan_shift_fast.sdc"
