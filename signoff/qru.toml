# =============================================================================
# qru.toml  Sign-off configuration of the qru block
# =============================================================================

include = ["signoff/qru.limits.toml", "signoff/qru.power.toml"]
design  = "design.json"

# The routed block holds about 150,000 cells, half again the planned size
patience = 3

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
# Port budgets beyond the locked stream ports
# -----------------------------------------------------------------------------

# The clock port has the same driver as every other input
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# rst_n loads the reset register and the port reset registers on the west and
# east edges, and reaches no output.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan shift: 40% of the 10 ns period on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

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

# -----------------------------------------------------------------------------
# Hand-off views, committed under views/ from a routed run by make views-update
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/qru.lef"
built     = "build/views/qru.lef"

[[rebuilt]]
committed = "views/qru_*.lib"
built     = "build/views/qru_*.lib"
