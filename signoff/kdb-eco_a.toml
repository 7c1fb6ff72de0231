# Lemur-KDB ECO a sign-off, tie-break
include = ["signoff/kdb.limits.toml", "signoff/kdb.common.toml"]
name = "kdb-eco_a"
design = "$build/eco_a/design.json"
patience = 3

# build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco_a/build/synth/kdb.v"
def = "$build/eco_a/layout/final/kdb.def"
gds = "$build/eco_a/layout/final/kdb.gds"

# frozen layout of the base revision
[frozen]
start = "$build/fix/kdb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_partition.tie_toggle*", "u_sampler.candidate_*", "u_sampler.vote_restart*", "u_pivot.elected_here*", "u_pivot.value_nearer*"]
reason = "the ECO adds only the flip-flops listed, each on an existing clock leaf; placement is left out of the kept items because the ECO removes the cells of the replaced logic, and every cell that it keeps is locked while the new ones are legalized"

# cells added, resized or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 400

# pin order handed to the chip, which the ECO keeps
[[rebuilt]]
committed = "doc/kdb_pin_order.txt"
built = "$build/eco_a/layout/final/kdb_pin_order.txt"
