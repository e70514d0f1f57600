# ==============================================================================
# qru.limits.toml  QR update engine sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# SRAM power estimates, per instance
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64  = 1.8
fakeram7_64x256 = 2.5

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Ingress and egress budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# worst steady-state tone interval of the sustained workload, in percent of
# its cycle budget
[[goal]]
figure = "bench_tone_budget_pct"
max    = 100

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# fixed at RTL freeze: 53% utilization of the synthesized cells and macros at
# a 3:2 aspect, die 261.900 x 175.500 um
[[goal]]
figure = "die_area_um2"
max    = 45964
