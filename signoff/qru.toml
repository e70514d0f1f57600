# =============================================================================
# qru.toml  Sign-off configuration of the qru block
# =============================================================================

include = "signoff/qru.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/qru/1_synth.v"
odb   = "build/flow/qru/final.odb"
gds   = "build/flow/qru/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qru_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories, with the project's own behavioural models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched by placement in the flow"
