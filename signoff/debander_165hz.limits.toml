# ----------------------------------------------------------------------------
# debander_165hz.limits.toml  Sign-off limits of the 165 Hz speed grade
# ----------------------------------------------------------------------------
#
# The speed grade runs the panel at 165 Hz on the same 4400 x 2250 raster,
# so the core clock is 1.6335 GHz; its period is taken as 612 ps.  The port
# budgets keep the shares of the period that the 144 Hz block gives them:
# 40% on the pixel inputs, 45% on the pixel outputs and 55% of the register
# clock's period on AXI4-Lite.

kind  = "block"
kit   = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 1.224
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.612
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.672]
output_ns = [0.0, 0.672]

[[timing.port]]
name      = ["pix_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.245]

[[timing.port]]
name      = ["pix_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.275]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.245]
output_ns = [0.0, 0.275]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_clock"
min    = 1.0

[[goal]]
figure = "bench_delay_lines"
max    = 17

# Outline: the speed grade replaces the block in the chip floorplan, so it
# keeps the outline of the 144 Hz block (659.3 x 222.8 um)
[[goal]]
figure = "die_area_um2"
min    = 146100
max    = 147600
