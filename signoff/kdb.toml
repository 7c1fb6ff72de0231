# Lemur-KDB block sign-off
include = ["signoff/kdb.limits.toml", "signoff/kdb.common.toml"]
design = "design.json"
patience = 3

# build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/kdb.v"
def = "$build/final/kdb.def"
gds = "$build/final/kdb.gds"


# pin order handed to the chip, equal to the one that the finished layout gives
[[rebuilt]]
committed = "doc/kdb_pin_order.txt"
built = "$build/final/kdb_pin_order.txt"

# release 1.1 targets of the base revision
# standard-cell power at the sustained workload: the run's power less the SRAMs' own and the
# full-activity figures that the limits add to each SRAM
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 26.9

[[goal]]
figure = "placed_cells"
max = 95000
