# ----------------------------------------------------------------------------
# debander_l2.limits.toml  Sign-off limits of the two-level derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 107000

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
period_ns      = 1.403
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.701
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
input_ns  = [0.0, 0.770]
output_ns = [0.0, 0.770]

[[timing.port]]
name      = ["pix_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = ["pix_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.315]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.315]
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

# Outline: a 3:1 strip, long side east-west, at 62% starting utilization
# with the die margin of the three-level block (about 449 x 150 um)
[[goal]]
figure = "die_area_um2"
min    = 66900
max    = 67800
