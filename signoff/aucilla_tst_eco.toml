# Aucilla-TST release 1.1 sign-off configuration

include = ["signoff/aucilla_tst.limits.toml", "signoff/aucilla_tst.common.toml"]
name = "aucilla_tst-eco"
design = "eco/design.json"
patience = 4

# Patched RTL, its synthesis, and release 1.0's routed block after the functional ECO
[files]
synth = "build/flow/results/asap7/aucilla_tst/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/aucilla_tst/eco/6_final.odb"
gds = "build/flow/results/asap7/aucilla_tst/eco/6_final.gds"

# Release 1.0's routed block, which the chip has already placed
[frozen]
start = "build/flow/results/asap7/aucilla_tst/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds the output cones and removes the gates that fed the outputs from fab_rst_n"

# Hazards of the design review, each planted where the bench must catch it
# S1: carried resets synchronized on release only
[[fault]]
patch = "tests/faults/reset_release_only.patch"
build = "make -B eco-sources"
fails = "bench:run/test=reset_cross"

# S2: ingress gate closing after one invalid frame
[[fault]]
patch = "tests/faults/ingress_gate_one_frame.patch"
build = "make -B eco-sources"
fails = "bench:run/test=idle"

# S3: request write waiting while armed and full
[[fault]]
patch = "tests/faults/armed_full_wait.patch"
build = "make -B eco-sources"
fails = "bench:run/test=ahb"

# S4: CLEAR executing while a swap is armed
[[fault]]
patch = "tests/faults/clear_while_armed.patch"
build = "make -B eco-sources"
fails = "bench:run/test=swap"

# R1: add's read ahead of the previous add's write
[[fault]]
patch = "tests/faults/add_read_before_write.patch"
build = "make -B eco-sources"
fails = "bench:run/test=remove"

# Held enable slot loading late after a swap from an empty configuration
[[fault]]
patch = "tests/faults/held_slot_late.patch"
build = "make -B eco-sources"
fails = "bench:run/test=swap"

# Release 1.0's AHB outputs, which idle in the cycle before the first fab_clk edge of the reset
[[fault]]
patch = "tests/faults/reset_outputs_from_pin.patch"
fails = "bench:run/test=reset_fab"

# Hand-off views of release 1.1, written by make handoff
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
