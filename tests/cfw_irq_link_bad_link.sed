# cfw_regs.sv: LINK, IRQ_ENABLE, TABLE_DATA and LOG_INDEX take a write one
# clk_core edge after its write edge
s/^    end else if (write_strobe) begin$/    end else if (access_done \&\& access_write) begin/
