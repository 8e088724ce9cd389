# Aucilla-TST sign-off configuration

include = ["signoff/aucilla_tst.limits.toml", "signoff/aucilla_tst.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/aucilla_tst/base/1_2_yosys.v"
odb = "build/flow/results/asap7/aucilla_tst/base/6_final.odb"
gds = "build/flow/results/asap7/aucilla_tst/base/6_final.gds"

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
