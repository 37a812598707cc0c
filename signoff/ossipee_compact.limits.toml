# ==============================================================================
# ossipee_compact.limits.toml    Limits of the compact release of Ossipee-DMS
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000            # ceiling: twice the 32,000-cell estimate

# ------------------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------------------
[limits]
ir_drop_pct = 3.0        # static drop on each rail

# ------------------------------------------------------------------------------
# Routing layers: signals on Metal1 to Metal5, grid up to TopMetal1
# ------------------------------------------------------------------------------
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the SoC

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0            # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["s_raw_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["m_luma_*", "m_chroma_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["core_clk", "core_rst_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Goals from the testbench's workload run
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_pixels_per_cycle"     # FIGURE pixels_per_cycle
min    = 2.0

[[goal]]
figure = "bench_latency_cycles"       # FIGURE latency_cycles, release 1.5's exactly
min    = 11
max    = 11

# ------------------------------------------------------------------------------
# Compact outline: 1.6:1 at 54% net of the keep-out, at most 92% of release
# 1.5's 2,081,657 um2
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"               # about 1,750 x 1,094 um at most
max    = 1915000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.595
max    = 1.605

# ------------------------------------------------------------------------------
# Standard-cell power at full load, typical corner, workload run: at most
# release 1.5's 22.686 mW plus 2%
# ------------------------------------------------------------------------------
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 23.14
