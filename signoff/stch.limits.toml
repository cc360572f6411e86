# ============================================================================
# stch.limits.toml : sign-off limits of the stitcher
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Cell setting at twice the specification's estimate of about 32,000 cells,
# because synthesis settings alone move the count by half. Sign-off bounds
# the synthesized count at 1.5 times this setting.
cells = 64000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The specification allows 2% per rail at 1.25 times peak power. The drop is
# judged at workload power, where the same limit reads 2% / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["local_*"]
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = ["left_in_*", "right_in_*"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["stitch_*"]
modes     = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["left_out_*", "right_out_*"]
modes     = ["func"]
output_ns = [0.0, 4.2]

# Neighbouring blocks drive and load every port alike
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------
# FIGURE throughput_pct from the full-occupancy run: 100 times the stitched
# records per cycle over the sustained window
[[goal]]
figure = "bench_throughput_pct"
min    = 100

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A 2:1 outline at 53% starting utilization: 0.779 mm2 of cells and 2.410 mm2
# of SRAM at the first full-size synthesis give a 6.02 mm2 core, and the die
# with its margin is 3,490.56 x 1,757.70 um (6,135,357 um2). Frozen with the RTL.
[[goal]]
figure = "die_area_um2"
max    = 6140000
