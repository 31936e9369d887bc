# ==============================================================================
# func_fast.sdc : functional mode constraints of the 1.2 GHz speed grade
# ==============================================================================

# The speed grade's core clock is 0.833 ns. The die budgets its interfaces as
# the same shares of the period as at 1.0 GHz (west 65% outside, east 45%
# outside, register port 40% of its own 5.0 ns period), and the crossings
# between the clocks are bounded to one core period. Everything else is
# func.sdc's, which the released levels keep reading unchanged.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_reg  -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing is a two-flop synchroniser or
# a word held stable while its request is synchronised, so each path is bounded
# to one core period (0.833 ns) and its hold check, which has no meaning here, is dropped.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file models have a typical view only, so their arcs
# take twice the derate of the library cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# Test controls
# ==============================================================================

# Scan shift and test mode are held low in functional operation, so the scan
# multiplexers, clock gate test pins and reset bypasses take their functional
# arms. The shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Resets
# ==============================================================================

# Both resets assert asynchronously and release through their own
# synchronisers, which the flops reach as data. Only the wire from the port to
# the synchroniser is bounded, and it has no hold requirement.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ==============================================================================
# West interface (adapter)
# ==============================================================================

# 65% of 833 ps is 541.45 ps outside, rounded up to 541.5 so that the inside
# budget is never wider than the die's 291.6 ps.

set core_outside [at_mean_arrival clk_core]

set west_inputs  [get_ports {fdi_rx_valid fdi_rx_data[*]}]
set west_outputs [get_ports {fdi_rx_ready fdi_tx_valid fdi_tx_data[*]}]

set_input_delay  {*}$core_outside -max 541.5 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 541.5 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ==============================================================================
# East interface (fabric)
# ==============================================================================

# 45% of 833 ps is 374.85 ps outside, rounded up to 374.9.

set east_inputs  [get_ports {fab_rx_valid fab_rx_data[*]}]
set east_outputs [get_ports {fab_rx_credit fab_tx_valid fab_tx_data[*]}]

set_input_delay  {*}$core_outside -max 374.9 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 374.9 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ==============================================================================
# Register port
# ==============================================================================

set reg_outside [at_mean_arrival clk_reg]

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]

set_input_delay  {*}$reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ==============================================================================
# Scan ports
# ==============================================================================

# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_reg.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 400 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

set_input_delay  {*}$reg_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[15]}]
