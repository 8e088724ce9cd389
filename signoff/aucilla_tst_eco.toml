# Aucilla-TST release 1.1 sign-off configuration

include = ["signoff/aucilla_tst.limits.toml", "signoff/aucilla_tst.common.toml"]
name = "aucilla_tst-eco"
design = "eco/design.json"
patience = 4

# Patched RTL, its synthesis, and the block that the functional ECO routes
[files]
synth = "build/flow/results/asap7/aucilla_tst/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/aucilla_tst/eco/6_final.odb"
gds = "build/flow/results/asap7/aucilla_tst/eco/6_final.gds"

# Release 1.0's block at global route, where the ECO starts
[frozen]
start = "build/flow/results/asap7/aucilla_tst/base/5_1_grt.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates that fed the AHB outputs from fab_rst_n drive nothing after the ECO and are removed.
except = ["_068702_", "_068703_", "_068704_", "_068705_", "_068706_", "_068707_", "_068708_", "_068709_",
  "_068710_", "_068711_", "_068713_", "_068714_", "_068715_", "_068716_", "_068717_", "_068718_", "_068719_",
  "_068720_", "_068721_", "_068722_", "_068724_", "_068725_", "_068726_", "_068727_", "_068728_", "_068729_",
  "_068730_", "_068731_", "_068732_", "_068733_", "_068735_", "_068736_", "_068737_", "_068738_", "_068739_",
  "_068740_", "_068741_", "_068742_", "_068743_", "_068744_", "_068746_", "_068747_", "_068748_", "_068749_",
  "_068750_", "_068751_", "_068752_", "_068753_", "_068754_", "_068755_", "_068757_", "_068758_", "_068759_",
  "_068760_", "_068761_", "_068762_", "_068763_", "_068764_", "_068765_", "_068766_", "_068767_", "_068768_",
  "_068769_", "_116776_", "_116777_", "_116778_", "place11365",
  "_066126_", "_066127_", "_066132_", "_075447_", "_075448_", "_075449_", "_075457_", "_078821_"]
reason = """the ECO replaces the AHB output cones, and the gates of the old cones are removed. The route stage's \
routed-block ECO moves the last eight cells beside the buffers of its net splits, as it did in release 1.0, and \
they end where release 1.0's final block has them."""

# No cell of release 1.0 moves but the eight that its route stage moves beside its net splits
# Sizes are not held, because the route stage's routed-block ECO plans its threshold swaps again on the new
# routes, as it did for release 1.0.
[[goal]]
figure = "cells_moved"
max = 8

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
