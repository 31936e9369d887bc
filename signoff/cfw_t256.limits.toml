# -----------------------------------------------------------------------------
# cfw_t256.limits.toml : sign-off limits of the 256-tag derivative
# -----------------------------------------------------------------------------

# The specification's limits, as for the frozen, ECO and low-power designs.
# The derivative tracks 256 snoop tags in 8 tracker macros, 17 macros in all,
# so its outline, die-area goal and power goal are its own.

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

# 53% starting utilisation of about 5,560 um2 of cells and 11,376.3 um2 of
# macros (4 x 702.24 + 4 x 1,404.48 + 702.24 + 8 x 280.90) gives a core of
# about 126.4 x 252.8 um and, with the frozen design's margins, a die of about
# 33,330 um2. The bound leaves room for 5% more cell area than that estimate;
# the exact 53% is held by the project's own floorplan check.
[[goal]]
figure = "die_area_um2"
max    = 33900

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Power at the workload of the locked bench, at most 54.0 mW. The 17 macros
# draw 33.0 mW at the specification's figures (about 33.1 mW with their pins),
# and the block's own cells keep the low-power revision's budget of 20.9 mW.
# Release 1.1's cells draw 18.81 mW, and 1.0's, without the revision's gating,
# 24.64 mW, which this bound refuses.
[[goal]]
figure = "power_mw"
max    = 54.0
