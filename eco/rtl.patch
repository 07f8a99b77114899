HELD register (0x0E) on the release 1.0 RTL
diff --git a/rtl/exshaw_nlf.sv b/rtl/exshaw_nlf.sv
index db87b27..275bbe5 100644
--- a/rtl/exshaw_nlf.sv
+++ b/rtl/exshaw_nlf.sv
@@ -183,6 +183,7 @@ module exshaw_nlf #(
     .load_busy           (load_busy),
     .group_issued        (group_issued),
     .edge_sent           (edge_sent),
+    .edge_valid          (edge_o_valid),
     .load_config_write   (load_config_write),
     .load_config_target  (load_config_target),
     .load_config_address (load_config_address),
diff --git a/rtl/nlf_regs.sv b/rtl/nlf_regs.sv
index 01d8133..e19b41a 100644
--- a/rtl/nlf_regs.sv
+++ b/rtl/nlf_regs.sv
@@ -32,6 +32,7 @@ module nlf_regs (
   input  logic        load_busy,
   input  logic        group_issued,
   input  logic        edge_sent,
+  input  logic        edge_valid,
 
   output logic        load_config_write,
   output logic [1:0]  load_config_target,
@@ -54,6 +55,7 @@ module nlf_regs (
   localparam logic [7:0] ADDRESS_ISSUED      = 8'h0B;
   localparam logic [7:0] ADDRESS_ACTIVE      = 8'h0C;
   localparam logic [7:0] ADDRESS_EDGES       = 8'h0D;
+  localparam logic [7:0] ADDRESS_HELD        = 8'h0E;
 
   localparam logic [31:0] BLOCK_ID = 32'h4E4C_4601;
 
@@ -105,6 +107,9 @@ module nlf_regs (
   logic [31:0] issued_count;
   logic [31:0] active_count;
   logic [31:0] edge_count;
+  logic        edge_valid_q;
+  logic        held_q;
+  logic [31:0] held_count;
   logic [31:0] span;
   logic [31:0] span_next;
 
@@ -348,6 +353,22 @@ module nlf_regs (
     end
   end
 
+  // HELD counts port cycles with edge_o_valid high and edge_i_ready low. It
+  // is taken from edge_o_valid and edge_sent, both registers, so that
+  // edge_i_ready gets no new load.
+  always_ff @(posedge clk) begin
+    edge_valid_q <= edge_valid;
+    held_q <= edge_valid_q & ~edge_sent;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | counters_clear) begin
+      held_count <= '0;
+    end else if (held_q & (held_count != 32'hFFFF_FFFF)) begin
+      held_count <= held_count + 32'd1;
+    end
+  end
+
   // ACTIVE follows the span from the first issued group to the latest one
   always_ff @(posedge clk) begin
     if (reset | counters_clear) begin
@@ -381,6 +402,7 @@ module nlf_regs (
       ADDRESS_ISSUED:      access_rdata = issued_count;
       ADDRESS_ACTIVE:      access_rdata = active_count;
       ADDRESS_EDGES:       access_rdata = edge_count;
+      ADDRESS_HELD:        access_rdata = held_count;
       default:             access_rdata = 32'd0;
     endcase
   end
