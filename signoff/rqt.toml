# ==============================================================================
# rqt.toml : sign-off configuration of the rqt block
# ==============================================================================

include = "signoff/rqt.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/rqt.v"
def   = "build/flow/final/rqt.def"
gds   = "build/flow/final/rqt.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rqt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqt_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models of these memories are an empty stub or have other ports.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
