# =============================================================================
# cfw_eco.toml : sign-off configuration of the firewall with the erratum
# =============================================================================

include = ["signoff/cfw.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/cfw.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# =============================================================================
# Frozen design
# =============================================================================

# The erratum goes in on the frozen final layout: ports, pins, their order,
# the outline and every macro, register, clock buffer and tap stay where they
# are. Only the frozen instances that the ECO removes are excepted from the
# placement check, each by its exact name: the 139 synthesized gates and
# repair buffers of the netlist difference (build/eco/removed.txt, in its
# order), and the hold buffer hold18478, which fed only the scan input of
# g_slot[3].u_verdict.i3_slot[2] behind u_violation_log.drop[19]; the added
# registers drop[190] and drop[191] are stitched in after drop[19] and take
# over that scan input, and the ECO stage sweeps the buffer as left without
# loads. make check-frozen-except holds this list to the build.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_39949_", "_40540_", "_41350_", "_41358_", "_41418_", "_41688_",
  "_41692_", "_41696_", "_41754_", "_41858_", "_41932_", "_41940_",
  "_42441_", "_42469_", "_42471_", "_42473_", "_42475_", "_42477_",
  "_42479_", "_42481_", "_42483_", "_42485_", "_42486_", "_42487_",
  "_42489_", "_42490_", "_42491_", "_42492_", "_42493_", "_42495_",
  "_42496_", "_42497_", "_42499_", "_42501_", "_42503_", "_42505_",
  "_42507_", "_42509_", "_42511_", "_42513_", "_42515_", "_42517_",
  "_42518_", "_42519_", "_42521_", "_42523_", "_42525_", "_42526_",
  "_42527_", "_42529_", "_42531_", "_42844_", "_42845_", "_42846_",
  "_42847_", "_42848_", "_48861_", "_49065_", "_49073_", "_49074_",
  "_49649_", "_49851_", "_49852_", "_49857_", "_50422_", "_50427_",
  "_50428_", "_50434_", "_50588_", "_50593_", "_50594_", "_50867_",
  "_50868_", "_50941_", "_53153_", "_53939_", "_54081_", "_54223_",
  "_54365_", "_63451_", "_63453_", "_63455_", "_63456_", "_63457_",
  "_63458_", "_64462_", "_64463_", "_64464_", "_64465_", "_64466_",
  "_64467_", "_64468_", "_64469_", "_64538_", "_64539_", "hold14588",
  "hold17563", "hold18029", "hold18974", "hold19074", "rebuffer1423", "rebuffer16767",
  "rebuffer2458", "rebuffer2475", "rebuffer2630", "rebuffer2646", "rebuffer2667", "rebuffer2687",
  "rebuffer2704", "rebuffer3567", "rebuffer3703", "rebuffer3961", "rebuffer3962", "rebuffer4772",
  "rebuffer5876", "rebuffer7086", "rebuffer7092", "rebuffer7102", "rebuffer7103", "rebuffer7107",
  "rebuffer7109", "rebuffer7112", "rebuffer7114", "rebuffer7115", "rebuffer7138", "rebuffer7141",
  "rebuffer7244", "rebuffer7245", "rebuffer7246", "rebuffer7481", "rebuffer7483", "rebuffer7495",
  "rebuffer7496", "rebuffer7714", "rebuffer898", "rebuffer909", "rebuffer913", "rebuffer932",
  "rebuffer996",
  "hold18478",
]
reason = "the erratum is a late change on the signed-off layout, whose outline, pins and macro placement the die has fixed; the excepted names are the 140 frozen instances that the ECO removes: the 139 synthesized gates and repair buffers that the patch replaces, and one hold buffer on a scan input that the added registers take over"

# =============================================================================
# Changed instances
# =============================================================================

# Cells added, removed, resized and moved, against the frozen layout's 53,876
# standard-cell instances without taps and fillers (run r07), in percent.
[[goal]]
figure = "changed_instances_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 53876"
max    = 3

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

# Commits of both tables while one slot reads another row in every cycle
[[extra_bench]]
top      = "cfw_commit_reads_tb"
files    = ["tests/cfw_commit_reads_tb.sv"]
plusargs = [""]

# =============================================================================
# Generated files
# =============================================================================

# The bump feed points are written by the grid script at the floorplan
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/flow/bump_sources.toml"

# The west pin order for the adapter is written at the floorplan
[[rebuilt]]
committed = "doc/west_pin_order.txt"
built     = "build/flow/west_pin_order.txt"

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
