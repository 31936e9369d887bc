// ============================================================================
// files.f : RTL sources of the firewall in compile order
// ============================================================================

rtl/cfw_pkg.sv
rtl/cfw_clock_gate.sv
rtl/cfw_sync.sv
rtl/cfw_reset_sync.sv
rtl/cfw_port_clear.sv
rtl/cfw_sram_256x64.sv
rtl/cfw_sram_256x128.sv
rtl/cfw_rf_128x64.sv
rtl/cfw_framer.sv
rtl/cfw_slot_decode.sv
rtl/cfw_home_table.sv
rtl/cfw_perm_table.sv
rtl/cfw_snoop_tracker.sv
rtl/cfw_verdict.sv
rtl/cfw_rewrite.sv
rtl/cfw_outbound.sv
rtl/cfw_error_queue.sv
rtl/cfw_violation_log.sv
rtl/cfw_regs.sv
rtl/cfw_reg_bridge.sv
rtl/cfw.sv
