# Lemur-KDB ECO c sign-off, section end marker
include = ["signoff/kdb.limits.toml", "signoff/kdb.common.toml"]
name = "kdb-eco_c"
design = "$build/eco_c/design.json"
patience = 3

# build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco_c/build/synth/kdb.v"
def = "$build/eco_c/layout/final/kdb.def"
gds = "$build/eco_c/layout/final/kdb.gds"

# finished layout of the ECO b revision, fill included
[frozen]
start = "$build/eco_b/layout/final/kdb.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the ECO rewires spare cells in the metal and via layers alone, so every cell, fill included, keeps its master and place, and the supply straps on M8 and M9 stay as they are"

# a metal-only change: no cell added, resized or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 0

# signal nets that the ECO routed again, kept in the record; a change reroutes at least one
[[goal]]
figure = "nets_rerouted"
min = 1

# pin order handed to the chip, which the ECO keeps
[[rebuilt]]
committed = "doc/kdb_pin_order.txt"
built = "$build/eco_c/layout/final/kdb_pin_order.txt"
