# -----------------------------------------------------------------------------
# cfw_t256_fast.limits.toml : sign-off limits of the 1.2 GHz speed grade
# -----------------------------------------------------------------------------

# The 256-tag derivative in the die's faster speed grade: the core clock is
# 0.833 ns (1.2 GHz). The die budgets its interfaces as shares of the period,
# the same shares as at 1.0 GHz (west 65%, east 45%, register port 40% of its
# own period), so every budget inside the block is tighter than at 1.0 GHz.
# Uncertainty, derates, corners, layers and the IR limit are the
# specification's.

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specification's SRAM power at full rate, scaled from 1.0 to 1.2 GHz
[power.macro_mw]
fakeram_256x64     = 2.16
fakeram_256x128    = 3.6
fakeregfile_128x64 = 1.8

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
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
name       = "fdi_*"
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "fab_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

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

# One beat per cycle each way at 0.833 ns is 614.65 Gb/s, so one beat lost
# in the 2,000-cycle workload window fails. Four headers are checked in every
# header beat.
[[goal]]
figure = "bench_inbound_gbps"
min    = 614.6

[[goal]]
figure = "bench_outbound_gbps"
min    = 614.6

[[goal]]
figure = "bench_headers_per_cycle"
min    = 4

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The derivative's die-area goal. The speed grade keeps the derivative's die,
# bumps and pins where its cells allow.
[[goal]]
figure = "die_area_um2"
max    = 33900

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Power at the workload of the locked bench at 1.2 GHz, at most 65.0 mW. The
# 17 macros draw 39.6 mW at the scaled figures above (about 39.7 mW with
# their pins), and the block's own cells keep 1.2 times the low-power
# revision's 20.9 mW budget, 25.1 mW. The derivative's cells drew 18.15 mW at
# 1.0 GHz in the spare base, about 21.8 mW at 1.2 GHz before any cell added
# for speed, so the bound holds the low-threshold cells and buffers that the
# faster clock adds to about 3.3 mW.
[[goal]]
figure = "power_mw"
max    = 65.0
