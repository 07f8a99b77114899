HELD register (0x0E) on the release 1.0 RTL
--- a/rtl/exshaw_nlf.sv
+++ b/rtl/exshaw_nlf.sv
@@ -183,6 +183,7 @@
     .load_busy           (load_busy),
     .group_issued        (group_issued),
     .edge_sent           (edge_sent),
+    .edge_valid          (edge_o_valid),
     .load_config_write   (load_config_write),
     .load_config_target  (load_config_target),
     .load_config_address (load_config_address),
--- a/rtl/nlf_regs.sv
+++ b/rtl/nlf_regs.sv
@@ -32,6 +32,7 @@
   input  logic        load_busy,
   input  logic        group_issued,
   input  logic        edge_sent,
+  input  logic        edge_valid,
 
   output logic        load_config_write,
   output logic [1:0]  load_config_target,
@@ -54,6 +55,7 @@
   localparam logic [7:0] ADDRESS_ISSUED      = 8'h0B;
   localparam logic [7:0] ADDRESS_ACTIVE      = 8'h0C;
   localparam logic [7:0] ADDRESS_EDGES       = 8'h0D;
+  localparam logic [7:0] ADDRESS_HELD        = 8'h0E;
 
   localparam logic [31:0] BLOCK_ID = 32'h4E4C_4601;
 
@@ -105,6 +107,10 @@
   logic [31:0] issued_count;
   logic [31:0] active_count;
   logic [31:0] edge_count;
+  logic        edge_valid_q;
+  logic        held_q;
+  logic [31:0] held_count;
+  (* keep *) logic [31:0] base_rdata;
   logic [31:0] span;
   logic [31:0] span_next;
 
@@ -348,6 +354,22 @@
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
@@ -365,23 +387,27 @@
     end
   end
 
-  // Read data
+  // Read data. Release 1.0's multiplexer is kept as a net of its own and
+  // HELD is ORed in behind it, where 1.0 read 0, so the functional ECO
+  // adds gates after the multiplexer rather than rebuilding it.
+  assign access_rdata = base_rdata | ((access_addr == ADDRESS_HELD) ? held_count : 32'd0);
+
   always_comb begin
     case (access_addr)
-      ADDRESS_ID:          access_rdata = BLOCK_ID;
-      ADDRESS_STATUS:      access_rdata = {19'd0, refusal_causes, 5'd0, refused, done, run_active};
-      ADDRESS_GRID:        access_rdata = {10'd0, grid_nz, 2'd0, grid_ny, 2'd0, grid_nx};
-      ADDRESS_ATOMS:       access_rdata = {21'd0, atoms};
-      ADDRESS_BOX_X:       access_rdata = {16'd0, box_x};
-      ADDRESS_BOX_Y:       access_rdata = {16'd0, box_y};
-      ADDRESS_BOX_Z:       access_rdata = {16'd0, box_z};
-      ADDRESS_CUTOFF_SQ:   access_rdata = cutoff_full;
-      ADDRESS_SEG_SHIFT:   access_rdata = {27'd0, seg_shift};
-      ADDRESS_LOAD_TARGET: access_rdata = {6'd0, load_address, 14'd0, load_target};
-      ADDRESS_ISSUED:      access_rdata = issued_count;
-      ADDRESS_ACTIVE:      access_rdata = active_count;
-      ADDRESS_EDGES:       access_rdata = edge_count;
-      default:             access_rdata = 32'd0;
+      ADDRESS_ID:          base_rdata = BLOCK_ID;
+      ADDRESS_STATUS:      base_rdata = {19'd0, refusal_causes, 5'd0, refused, done, run_active};
+      ADDRESS_GRID:        base_rdata = {10'd0, grid_nz, 2'd0, grid_ny, 2'd0, grid_nx};
+      ADDRESS_ATOMS:       base_rdata = {21'd0, atoms};
+      ADDRESS_BOX_X:       base_rdata = {16'd0, box_x};
+      ADDRESS_BOX_Y:       base_rdata = {16'd0, box_y};
+      ADDRESS_BOX_Z:       base_rdata = {16'd0, box_z};
+      ADDRESS_CUTOFF_SQ:   base_rdata = cutoff_full;
+      ADDRESS_SEG_SHIFT:   base_rdata = {27'd0, seg_shift};
+      ADDRESS_LOAD_TARGET: base_rdata = {6'd0, load_address, 14'd0, load_target};
+      ADDRESS_ISSUED:      base_rdata = issued_count;
+      ADDRESS_ACTIVE:      base_rdata = active_count;
+      ADDRESS_EDGES:       base_rdata = edge_count;
+      default:             base_rdata = 32'd0;
     endcase
   end
 
