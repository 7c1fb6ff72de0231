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
