# =============================================================================
# cfw_t256_metal.toml : sign-off configuration of release 1.3's metal ECO
# =============================================================================

include = ["signoff/cfw_t256.limits.toml", "signoff/power_sources_t256.toml"]
design  = "build/t256_metal/src/design.json"

# The derivative's rtl check ran out of time beside another sign-off run in
# run r13, where alone it had proved the same netlist in 32 minutes (run r12).
patience = 2

[files]
synth = "build/t256_metal/synth/cfw.v"
def   = "build/t256_metal/flow/6_final.def"
gds   = "build/t256_metal/flow/6_final.gds"

# =============================================================================
# Spare base
# =============================================================================

# Release 1.3 differs from the spare base in its wiring only: every cell,
# tap and filler stays as the base placed it, and spare cells take the new
# logic through their connections.
[frozen]
start  = "build/t256_spare/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.3 is a metal-only change of the spare base, whose cell layers the masks of the die already hold"

# =============================================================================
# Changed instances
# =============================================================================

# Cells added, removed, resized and moved, against the spare base's 54,055
# standard cells without taps and fillers (build/t256_metal/flow/reports/
# metal_eco.rpt), in percent. A metal-only ECO must change none. The
# instances whose connections change are a figure of the ECO's own report.
[[goal]]
figure = "cells_changed_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 54055"
max    = 0

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
# =============================================================================
# Ports outside the specification's budgets
# =============================================================================

# Clock, reset and test pins in the functional mode, and every port in the
# shift mode, where the scan tester drives and samples at 40% of the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# =============================================================================
# Macros
# =============================================================================

# The kit's views with their placeholder power removed (checks/macro_views.py),
# so that each macro's power is the specification's figure in [power.macro_mw].

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]
lib   = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]
lib   = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
lib   = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# =============================================================================
# Extra testbenches
# =============================================================================

# Outstanding snoop tags in several valid-bit groups held across a core reset
[[extra_bench]]
top      = "cfw_reset_tags_tb"
files    = ["tests/cfw_reset_tags_tb.sv"]
plusargs = [""]

# Clears of IRQ_STATUS, COUNT and LOG_DROP that meet an event, the edge at
# which a LINK write takes effect, and the reg_irq latency
[[extra_bench]]
top      = "cfw_irq_link_tb"
files    = ["tests/cfw_irq_link_tb.sv"]
plusargs = [""]

# Snoops of one tracker bank in every pair of slots, and tags at the limit
[[extra_bench]]
top      = "cfw_snoop_banks_tb"
files    = ["tests/cfw_snoop_banks_tb.sv"]
plusargs = [""]

# Commits of both tables while one slot reads another row in every cycle
[[extra_bench]]
top      = "cfw_commit_reads_tb"
files    = ["tests/cfw_commit_reads_tb.sv"]
plusargs = [""]

# The register port's outputs against a register reset asserted while an
# acknowledge and an interrupt are high, at six phases and at power-up
[[extra_bench]]
top      = "cfw_reg_reset_tb"
files    = ["tests/cfw_reg_reset_tb.sv"]
plusargs = [""]

# The control outputs against a core reset asserted on a clk_core edge in
# mid-traffic, and the return to service after it
[[extra_bench]]
top      = "cfw_core_reset_edge_tb"
files    = ["tests/cfw_core_reset_edge_tb.sv"]
plusargs = [""]

# =============================================================================
# Generated files
# =============================================================================

# The bump feed points of the spare base's floorplan, copied by the ECO stage
[[rebuilt]]
committed = "signoff/power_sources_t256.toml"
built     = "build/t256_metal/flow/bump_sources.toml"

# The west pin order of the spare base's floorplan, copied by the ECO stage
[[rebuilt]]
committed = "doc/west_pin_order_t256.txt"
built     = "build/t256_metal/flow/west_pin_order.txt"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address bits below the 32-bit register width, which the register map ignores"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.core_state*", "u_regs.irq*"]
reason = "four-phase request and acknowledge state and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_*", "u_regs.access_rdata*", "u_regs.late_rdata*"]
reason = "address, write data and read data are held stable while the synchronised handshake that enables their capture is in flight"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode each reset port drives its domain directly so that scan controls it"
