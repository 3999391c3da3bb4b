# ==============================================================================
# lnb_part.limits.toml : partition sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                        # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5                    # partition share of the 3% budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power estimates for IR drop
[power]
macro_mw.fakeram_256x128    = 6.0
macro_mw.fakeram7_128x64    = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 181.548 x 118.800 um, sized for 53% utilization at the routed stage
[[goal]]
figure = "die_area_um2"
max    = 21568
