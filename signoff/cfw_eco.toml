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
# placement check, each by its exact name: the 132 synthesized gates and
# repair buffers of the netlist difference (build/eco/removed.txt, in its
# order), and the hold buffer hold17187, which fed only the scan input of
# u_violation_log.count[103] behind u_violation_log.count[37]; the added
# counter registers of cause 11 are stitched in after count[37] and take over
# that scan input, and the ECO stage sweeps the buffer as left without loads.
# make check-frozen-except holds this list to the build.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_40558_", "_41539_", "_41902_", "_41912_", "_41922_", "_41980_",
  "_42096_", "_42514_", "_42517_", "_42519_", "_42521_", "_42523_",
  "_42525_", "_42527_", "_42529_", "_42530_", "_42531_", "_42532_",
  "_42533_", "_42534_", "_42535_", "_42536_", "_42537_", "_42538_",
  "_42539_", "_42541_", "_42542_", "_42543_", "_42545_", "_42547_",
  "_42549_", "_42551_", "_42553_", "_42555_", "_42557_", "_42559_",
  "_42560_", "_42561_", "_42563_", "_42565_", "_42567_", "_42569_",
  "_42571_", "_42573_", "_42575_", "_42577_", "_42858_", "_42859_",
  "_42872_", "_48876_", "_49079_", "_49086_", "_49087_", "_49654_",
  "_49656_", "_49660_", "_49661_", "_50040_", "_50041_", "_50045_",
  "_50046_", "_50052_", "_50430_", "_50432_", "_50433_", "_50439_",
  "_50591_", "_50614_", "_53783_", "_53925_", "_54067_", "_54209_",
  "_63353_", "_63354_", "_63355_", "_63356_", "_63357_", "_63358_",
  "_64366_", "_64367_", "_64368_", "_64369_", "_64370_", "_64371_",
  "_64372_", "_64373_", "_64440_", "_64441_", "hold13092", "hold15730",
  "hold15998", "hold18953", "hold19059", "hold19424", "hold19575", "hold19613",
  "hold19691", "hold21066", "load_slew10917", "rebuffer2347", "rebuffer2580", "rebuffer2584",
  "rebuffer2663", "rebuffer2664", "rebuffer2879", "rebuffer2893", "rebuffer2974", "rebuffer3799",
  "rebuffer3800", "rebuffer3826", "rebuffer3827", "rebuffer4211", "rebuffer5920", "rebuffer5978",
  "rebuffer5979", "rebuffer5980", "rebuffer6723", "rebuffer6728", "rebuffer6729", "rebuffer6734",
  "rebuffer6741", "rebuffer7083", "rebuffer7086", "rebuffer7112", "rebuffer7113", "rebuffer7434",
  "rebuffer7701", "rebuffer900", "rebuffer908", "rebuffer910", "remap12334", "remap12335",
  "hold17187",
]
reason = "the erratum is a late change on the signed-off layout, whose outline, pins and macro placement the die has fixed; the excepted names are the 133 frozen instances that the ECO removes: the 132 synthesized gates and repair buffers that the patch replaces, and one hold buffer on a scan input that the added registers take over"

# =============================================================================
# Changed instances
# =============================================================================

# Cells added, removed, resized and moved, against the frozen layout's 54,527
# standard-cell instances without taps and fillers (the ECO stage's report,
# build/eco/flow/reports/eco_changed_instances.rpt), in percent.
[[goal]]
figure = "changed_instances_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 54527"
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
