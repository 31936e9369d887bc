# -----------------------------------------------------------------------------
# cfw_lp.limits.toml : sign-off limits of the low-power revision
# -----------------------------------------------------------------------------

# The specification's limits, as for the frozen and ECO designs, with the
# revision's power goal at the end.

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64     = 1.8
fakeram_256x128    = 3.0
fakeregfile_128x64 = 1.5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "fdi_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_inbound_gbps"
min    = 512

[[goal]]
figure = "bench_outbound_gbps"
min    = 512

[[goal]]
figure = "bench_headers_per_cycle"
min    = 4

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The frozen die: 134.46 x 268.92 um, 2:1, from 53% starting utilisation
[[goal]]
figure = "die_area_um2"
max    = 36160

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Power at the workload of the locked bench, at most 60.0 mW. Release 1.0
# draws 63.8 mW there, of which 39.1 mW in the macros at the specification's
# figures, so the block's own clock tree, flops and logic come down from
# 24.7 mW to 20.9 mW or less.
[[goal]]
figure = "power_mw"
max    = 60.0
