# Lemur-KDB ECO b sign-off, leaf size
include = ["signoff/kdb.limits.toml", "signoff/kdb.common.toml"]
name = "kdb-eco_b"
design = "$build/eco_b/design.json"
patience = 3

# build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco_b/build/synth/kdb.v"
def = "$build/eco_b/layout/final/kdb.def"
gds = "$build/eco_b/layout/final/kdb.gds"

# frozen layout of the ECO a revision
[frozen]
start = "$build/eco_a/layout/fix/kdb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_apb_regs.ctrl_leaf_size*", "u_cdc.pull_hold*", "u_cdc.cfg_word*"]
reason = "the ECO adds only the flip-flops listed, each on an existing clock leaf; placement is left out of the kept items because the ECO removes the cells of the replaced logic, and every cell that it keeps is locked while the new ones are legalized"

# cells added, resized or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 400

# pin order handed to the chip, which the ECO keeps
[[rebuilt]]
committed = "doc/kdb_pin_order.txt"
built = "$build/eco_b/layout/final/kdb_pin_order.txt"
