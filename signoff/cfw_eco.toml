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
# placement check, each by its exact name: the 142 synthesized gates and
# repair buffers of the netlist difference (build/eco/removed.txt, in its
# order); the ECO stage sweeps no other cell.
# make check-frozen-except holds this list to the build.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_41112_", "_41142_", "_41629_", "_41787_", "_41803_", "_41881_",
  "_41889_", "_42627_", "_42746_", "_43419_", "_43561_", "_43703_",
  "_43845_", "_44940_", "_51240_", "_52146_", "_52264_", "_55333_",
  "_55334_", "_55337_", "_55341_", "_55345_", "_55346_", "_55349_",
  "_55351_", "_55354_", "_55357_", "_55358_", "_55359_", "_55360_",
  "_55361_", "_55362_", "_55365_", "_55369_", "_55370_", "_55371_",
  "_55372_", "_55373_", "_55378_", "_60836_", "_60838_", "_60840_",
  "_60842_", "_60844_", "_60846_", "_60848_", "_60850_", "_60852_",
  "_60854_", "_60856_", "_60858_", "_60860_", "_60862_", "_60864_",
  "_60865_", "_60866_", "_60868_", "_60870_", "_60872_", "_60874_",
  "_60876_", "_60878_", "_60880_", "_60882_", "_60883_", "_60884_",
  "_60885_", "_60886_", "_60888_", "_60890_", "_60892_", "_60894_",
  "_60896_", "_60898_", "_61146_", "_61147_", "_61148_", "_61149_",
  "_61150_", "_61151_", "_61157_", "_61158_", "_61159_", "_61160_",
  "_63257_", "_63259_", "_63260_", "_63262_", "_63263_", "_63265_",
  "_63266_", "_64254_", "_64255_", "_64256_", "_64257_", "_64258_",
  "_64270_", "_64271_", "_64272_", "_64347_", "_64348_", "_64349_",
  "_64350_", "_64351_", "hold15758", "hold16118", "hold17712", "rebuffer1806",
  "rebuffer1929", "rebuffer1930", "rebuffer2381", "rebuffer2523", "rebuffer2551", "rebuffer2614",
  "rebuffer2626", "rebuffer2722", "rebuffer3170", "rebuffer3211", "rebuffer3212", "rebuffer3376",
  "rebuffer3377", "rebuffer3638", "rebuffer6790", "rebuffer7064", "rebuffer7068", "rebuffer7071",
  "rebuffer7072", "rebuffer7073", "rebuffer7074", "rebuffer7075", "rebuffer7076", "rebuffer7077",
  "rebuffer7082", "rebuffer7085", "rebuffer7087", "rebuffer7090", "rebuffer7095", "rebuffer7096",
  "rebuffer7098", "rebuffer7250", "rebuffer7331", "rebuffer7731",
]
reason = "the erratum is a late change on the signed-off layout, whose outline, pins and macro placement the die has fixed; the excepted names are the 142 frozen instances that the ECO removes, the synthesized gates and repair buffers that the patch replaces"

# =============================================================================
# Changed instances
# =============================================================================

# Cells added, removed, resized and moved, against the frozen layout's 53,603
# standard-cell instances without taps and fillers (the ECO stage's report,
# build/eco/flow/reports/eco_changed_instances.rpt), in percent.
[[goal]]
figure = "changed_instances_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 53603"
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
