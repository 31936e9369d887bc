# ============================================================================
# rtl.patch : writeback erratum in the verdict, rewrite and counters
# ============================================================================
diff -ruN a/rtl/cfw.sv b/rtl/cfw.sv
--- a/rtl/cfw.sv
+++ b/rtl/cfw.sv
@@ -124,6 +124,7 @@
   logic [15:0]                              access_addr;
   logic [31:0]                              access_wdata;
   logic [31:0]                              access_rdata;
+  logic [31:0]                              late_rdata;
   logic                                     access_done;
   logic                                     home_commit_valid;
   logic                                     home_commit_load;
@@ -520,6 +521,7 @@
     .access_addr  (access_addr),
     .access_wdata (access_wdata),
     .access_rdata (access_rdata),
+    .late_rdata   (late_rdata),
     .access_done  (access_done),
     .irq_core     (irq_core)
   );
@@ -532,6 +534,7 @@
     .access_addr       (access_addr),
     .access_wdata      (access_wdata),
     .access_rdata      (access_rdata),
+    .late_rdata        (late_rdata),
     .access_done       (access_done),
     .link              (link),
     .home_commit_valid (home_commit_valid),
diff -ruN a/rtl/cfw_pkg.sv b/rtl/cfw_pkg.sv
--- a/rtl/cfw_pkg.sv
+++ b/rtl/cfw_pkg.sv
@@ -49,7 +49,7 @@
   // Violation causes
   // ==========================================================================
 
-  localparam int CAUSES = 11;
+  localparam int CAUSES = 12;
 
   localparam logic [3:0] CAUSE_NONE            = 4'd0;
   localparam logic [3:0] CAUSE_SRC_RANGE       = 4'd1;
@@ -62,6 +62,7 @@
   localparam logic [3:0] CAUSE_MALFORMED       = 4'd8;
   localparam logic [3:0] CAUSE_FABRIC_SNOOP    = 4'd9;
   localparam logic [3:0] CAUSE_CPL_LOST        = 4'd10;
+  localparam logic [3:0] CAUSE_WB_NO_WRITE     = 4'd11;
 
   // ==========================================================================
   // Rewrite codes, one per slot
diff -ruN a/rtl/cfw_reg_bridge.sv b/rtl/cfw_reg_bridge.sv
--- a/rtl/cfw_reg_bridge.sv
+++ b/rtl/cfw_reg_bridge.sv
@@ -20,6 +20,7 @@
   output logic [15:0] access_addr,
   output logic [31:0] access_wdata,
   input  logic [31:0] access_rdata,
+  input  logic [31:0] late_rdata,
   input  logic        access_done,
   input  logic        irq_core
 );
@@ -85,7 +86,7 @@
     end else if (finish) begin
       request <= 1'b0;
       ack_q   <= 1'b1;
-      rdata_q <= access_rdata;
+      rdata_q <= access_rdata | late_rdata;
     end else if (ack_q && !req_in) begin
       ack_q   <= 1'b0;
       rdata_q <= 32'd0;
diff -ruN a/rtl/cfw_regs.sv b/rtl/cfw_regs.sv
--- a/rtl/cfw_regs.sv
+++ b/rtl/cfw_regs.sv
@@ -12,6 +12,7 @@
   input  logic [15:0]             access_addr,
   input  logic [31:0]             access_wdata,
   output logic [31:0]             access_rdata,
+  output logic [31:0]             late_rdata,
   output logic                    access_done,
   output link_cfg_t               link,
   output logic                    home_commit_valid,
@@ -68,6 +69,7 @@
   logic [13:0]                   word;
   logic                          write_strobe;
   logic [31:0]                   read_value;
+  logic [31:0]                   late_value;
 
   logic [TABLE_WORDS-1:0][31:0]  table_data;
   logic [CAUSES-1:1]             irq_status;
@@ -134,7 +136,7 @@
       if (word == ADDR_TABLE_DATA[15:2] + 14'(index))
         read_value = table_data[index];
     end
-    for (int cause = 1; cause < CAUSES; cause++) begin
+    for (int cause = 1; cause < CAUSE_WB_NO_WRITE; cause++) begin
       if (word == ADDR_COUNT[15:2] + 14'(cause))
         read_value = count[cause];
       if (word == ADDR_LOG_DROP[15:2] + 14'(cause))
@@ -163,11 +165,27 @@
     end
   end
 
+  // The counters of the erratum's cause are read through a register of
+  // their own, which the bridge ORs in, so that the main read mux stays as
+  // it was.
+  always_comb begin
+    late_value = 32'd0;
+    if (word == ADDR_COUNT[15:2] + 14'(CAUSE_WB_NO_WRITE))
+      late_value = count[CAUSE_WB_NO_WRITE];
+    if (word == ADDR_LOG_DROP[15:2] + 14'(CAUSE_WB_NO_WRITE))
+      late_value = {16'd0, drop[CAUSE_WB_NO_WRITE]};
+  end
+
   always_ff @(posedge clk) begin
     if (access_valid)
       access_rdata <= access_write ? 32'd0 : read_value;
   end
 
+  always_ff @(posedge clk) begin
+    if (access_valid)
+      late_rdata <= access_write ? 32'd0 : late_value;
+  end
+
   // ==========================================================================
   // Configuration registers
   // ==========================================================================
diff -ruN a/rtl/cfw_rewrite.sv b/rtl/cfw_rewrite.sv
--- a/rtl/cfw_rewrite.sv
+++ b/rtl/cfw_rewrite.sv
@@ -36,11 +36,14 @@
   assign groups = i4_data;
 
   // A clean invalid response names the line of the tracked snoop in place
-  // of the address that the remote sent.
+  // of the address that the remote sent. A dirty writeback takes only the
+  // first copy's clean code, which turns it into a clean eviction.
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       clean[slot]                       = slots[slot] & ~CLEAN_MASK;
       clean[slot][SLOT_BITS-1:ADDR_LSB] = {entry_line[slot], (LINE_LSB - ADDR_LSB)'(0)};
+      if (slots[slot][OPCODE_LSB +: 4] == OP_WB_DIRTY)
+        clean[slot][OPCODE_LSB +: 4] = OP_EVICT_CLEAN;
     end
   end
 
diff -ruN a/rtl/cfw_verdict.sv b/rtl/cfw_verdict.sv
--- a/rtl/cfw_verdict.sv
+++ b/rtl/cfw_verdict.sv
@@ -53,12 +53,15 @@
   logic                 region_valid;
   logic                 home_ok;
   logic                 perm_ok;
+  logic [4:0]           entry_class;
+  logic                 write_ok;
   logic                 table_ok;
   logic                 line_ok;
   logic                 state_ok;
 
   logic [3:0]           cause;
   logic                 violation;
+  logic                 evict;
   rewrite_t             code;
   log_row_t             log_entry;
   log_row_t             log_stored;
@@ -109,6 +112,11 @@
   assign region_valid = entry_valid[i3_decode.entry_select];
   assign home_ok      = entry_home_ok[i3_decode.entry_select];
   assign perm_ok      = entry_perm_ok[i3_decode.entry_select];
+
+  // The write bit serves only the erratum, whose term is short, so its
+  // class is selected before the class mux.
+  assign entry_class = home_entries[i3_decode.entry_select][HOME_CLASS_LSB +: 5];
+  assign write_ok    = perm_classes[entry_class][PERM_WRITE];
   assign table_ok     = i3_decode.src_ok && i3_decode.addr_ok && region_valid && home_ok && perm_ok;
 
   // ==========================================================================
@@ -161,7 +169,11 @@
       violation = 1'b1;
   end
 
-  assign zero_data = violation;
+  // A permitted dirty writeback into a class without write permission goes on
+  // as a clean eviction, with its data zeroed and an error completion.
+  assign evict = i3_header && i3_decode.table_check && opcode == OP_WB_DIRTY && !violation && !write_ok;
+
+  assign zero_data = violation || evict;
 
   // ==========================================================================
   // Rewrite code
@@ -188,7 +200,7 @@
 
   always_comb begin
     log_entry        = '0;
-    log_entry.cause  = cause;
+    log_entry.cause  = cause | (evict ? CAUSE_WB_NO_WRITE : CAUSE_NONE);
     log_entry.opcode = opcode;
     log_entry.src    = src;
     log_entry.tag    = tag;
@@ -229,6 +241,8 @@
     cpl_entry     <= completion;
     for (int copy = 0; copy < REWRITE_COPIES; copy++)
       rewrite_code[copy] <= code;
+    if (evict)
+      rewrite_code[0] <= REWRITE_CLEAN_INV;
   end
 
   // Log row with its constant fields
@@ -244,8 +258,8 @@
       log_valid <= 1'b0;
       cpl_valid <= 1'b0;
     end else begin
-      log_valid <= i3_header && violation;
-      cpl_valid <= i3_header && violation && i3_decode.table_check;
+      log_valid <= (i3_header && violation) || evict;
+      cpl_valid <= (i3_header && violation && i3_decode.table_check) || evict;
     end
   end
 
diff -ruN a/rtl/cfw_violation_log.sv b/rtl/cfw_violation_log.sv
--- a/rtl/cfw_violation_log.sv
+++ b/rtl/cfw_violation_log.sv
@@ -243,21 +243,25 @@
 
   end
 
-  for (genvar cause = 1; cause < CAUSE_CPL_LOST; cause++) begin : g_drop
+  for (genvar cause = 1; cause < CAUSES; cause++) begin : g_drop
 
-    logic [16:0] drop_sum;
+    if (cause != CAUSE_CPL_LOST) begin : g_counter
 
-    assign drop_sum = {1'b0, drop[cause]} + 17'(cause_drops[cause]);
+      logic [16:0] drop_sum;
+
+      assign drop_sum = {1'b0, drop[cause]} + 17'(cause_drops[cause]);
+
+      always_ff @(posedge clk) begin
+        if (!rst_n)
+          drop[cause] <= '0;
+        else if (drop_clear[cause])
+          drop[cause] <= 16'(cause_drops[cause]);
+        else if (drop_sum[16])
+          drop[cause] <= '1;
+        else
+          drop[cause] <= drop_sum[15:0];
+      end
 
-    always_ff @(posedge clk) begin
-      if (!rst_n)
-        drop[cause] <= '0;
-      else if (drop_clear[cause])
-        drop[cause] <= 16'(cause_drops[cause]);
-      else if (drop_sum[16])
-        drop[cause] <= '1;
-      else
-        drop[cause] <= drop_sum[15:0];
     end
 
   end
