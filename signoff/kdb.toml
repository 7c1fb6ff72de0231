# Lemur-KDB block sign-off
include = "signoff/kdb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kdb.v"
def = "build/final/kdb.def"
gds = "build/final/kdb.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdb_shift.sdc"]

# kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
