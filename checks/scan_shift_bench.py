#!/usr/bin/env python3
# =============================================================================
# scan_shift_bench.py : shift-test bench for every scan chain
# =============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_shift_bench.py CHAIN_REPORT OUT_SV")

report_path, out_path = sys.argv[1:]

# Chain lengths from the stitching report
lengths = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            lengths[int(match[1])] = int(match[3])

if not lengths or sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"{report_path}: no complete list of chains")

chains = len(lengths)
longest = max(lengths.values())
window = 256
cycles = longest + window + 8
length_list = ", ".join(str(lengths[chain]) for chain in range(chains))

bench = f"""// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================
// Written by checks/scan_shift_bench.py from the stitching report.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {window};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic               clk_core = 1'b0;
  logic               clk_reg  = 1'b0;
  logic [CHAINS-1:0]  scan_in  = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent     [CYCLES];
  logic [CHAINS-1:0]  seen     [CYCLES];
  logic [31:0]        lfsr     = 32'hACE1_1234;
  int                 errors   = 0;

  // Both clocks at 100 MHz in shift mode
  always #5 clk_core = ~clk_core;
  always #5 clk_reg  = ~clk_reg;

  cfw dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
    .fdi_rx_valid  (1'b0),
    .fdi_rx_data   ('0),
    .fdi_rx_ready  (),
    .fdi_tx_valid  (),
    .fdi_tx_data   (),
    .fab_tx_valid  (),
    .fab_tx_data   (),
    .fab_rx_valid  (1'b0),
    .fab_rx_data   ('0),
    .fab_rx_credit (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_irq       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive before each rising edge, sample after it
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
    end
    @(negedge clk_core);

    // The bit sent in cycle k leaves the last of L flops after the edge that
    // ends cycle k+L-1, so it is seen in cycle k+L. Chains may invert.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int mismatches;
      logic polarity;
      first      = CYCLES - WINDOW;
      polarity   = seen[first][chain] ^ sent[first - LENGTH[chain]][chain];
      mismatches = 0;
      for (int cycle = first; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain]) ||
            (seen[cycle][chain] ^ sent[cycle - LENGTH[chain]][chain]) !== polarity)
          mismatches++;
      end
      if (mismatches != 0 || $isunknown(polarity)) begin
        $display("SCAN chain %0d length %0d: %0d of %0d bits wrong", chain, LENGTH[chain], mismatches, WINDOW);
        errors++;
      end else begin
        $display("SCAN chain %0d length %0d: %0d bits shifted through, %s", chain, LENGTH[chain], WINDOW,
                 polarity ? "inverted" : "true");
      end
    end

    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
"""

with open(out_path, "w") as out:
    out.write(bench)
print(f"{out_path}: {chains} chains, longest {longest}, {cycles} cycles")
