# ==============================================================================
# ossipee_wide.limits.toml    Limits of the wide-line derivative of Ossipee-DMS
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
figure = "bench_latency_cycles"       # FIGURE latency_cycles
max    = 14

# ------------------------------------------------------------------------------
# Outline of the derivative with four 1024 x 64 RAMs, 1.6:1 at 54% net of the
# keep-out, over 53.5% to 54.5% and 466,000 to 486,000 um2 of cells
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"               # about 2,167 x 1,357 um
min    = 2889000
max    = 2989000

# ------------------------------------------------------------------------------
# Lines of up to 4,096 pixels
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_max_line_pixels"      # FIGURE line_pixels, widest line of any run
min    = 4096

[[goal]]
figure = "bench_line_pixels"          # FIGURE line_pixels of the workload run
min    = 2560
