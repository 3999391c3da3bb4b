# ==============================================================================
# lnb_top.limits.toml : top-level sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 28000                        # twice the 14,000-cell estimate

[limits]
ir_drop_pct = 1.5                    # top share of the 3% budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943                 # clock crossings and asynchronous inputs

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Stream, statistics, gradient and drain interfaces
[[timing.port]]
name      = ["in_*", "stat_*", "dx_*", "drain_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# AHB-Lite on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Cycles per row of 512 columns per partition, sustained
[[goal]]
figure = "bench_row_cycles"
max    = 512

# Cycles per 512-column row at six partitions (512 / 6, rounded up), sustained
[[goal]]
figure = "bench_short_row_cycles"
max    = 86

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Two rows of three partitions at 53%, 12 um channels, a south strip of at
# most 50.76 um for the stream wiring, 2:1 (at most 611.28 x 305.64 um)
[[goal]]
figure = "die_area_um2"
max    = 186832
