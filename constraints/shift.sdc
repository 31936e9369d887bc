# ==============================================================================
# shift.sdc : scan shift mode constraints of the firewall
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------

# No chain crosses between the two clocks and the functional crossings are
# synchronised, so the crossings keep their functional bound of one core
# period and drop the hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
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

# Shift holds the scan enable and test mode high: every scan flop takes its
# scan input, the clock gates are open, and both reset synchronisers pass the
# reset ports straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# ==============================================================================
# Resets
# ==============================================================================

# In test mode the reset ports reach the synchronous resets of the flops
# through the synchroniser bypass, so they are timed as inputs of their clocks.
set_input_delay {*}$core_outside -max 4000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0    [get_ports rst_core_n]
set_input_delay {*}$reg_outside  -max 4000 [get_ports rst_reg_n]
set_input_delay {*}$reg_outside  -min 0    [get_ports rst_reg_n]

# The reset synchronisers are bypassed in test mode and stay off the chains,
# so the removal check of their asynchronous clear does not bind in shift.
set_false_path -hold -to [all_registers -async_pins]

# ==============================================================================
# Scan chains
# ==============================================================================

# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_reg.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$reg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[15]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# Functional ports take 40% of the shift period outside the block, so that no
# path is left without a constraint.
set west_inputs  [get_ports {fdi_rx_valid fdi_rx_data[*]}]
set west_outputs [get_ports {fdi_rx_ready fdi_tx_valid fdi_tx_data[*]}]
set east_inputs  [get_ports {fab_rx_valid fab_rx_data[*]}]
set east_outputs [get_ports {fab_rx_credit fab_tx_valid fab_tx_data[*]}]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*] reg_irq}]

foreach {ports outside} [list $west_inputs $core_outside $east_inputs $core_outside $reg_inputs $reg_outside] {
    set_input_delay  {*}$outside -max 4000 $ports
    set_input_delay  {*}$outside -min 0    $ports
}
foreach {ports outside} [list $west_outputs $core_outside $east_outputs $core_outside $reg_outputs $reg_outside] {
    set_output_delay {*}$outside -max 4000 $ports
    set_output_delay {*}$outside -min 0    $ports
}
