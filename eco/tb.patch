HELD (0x0E) in the testbench of the release 1.0 sources
--- a/tb/exshaw_nlf_tb.sv
+++ b/tb/exshaw_nlf_tb.sv
@@ -26,7 +26,8 @@
   localparam bit [7:0] REG_ISSUED      = 8'h0B;
   localparam bit [7:0] REG_ACTIVE      = 8'h0C;
   localparam bit [7:0] REG_EDGES       = 8'h0D;
-  localparam bit [7:0] REG_LAST        = 8'h0D;
+  localparam bit [7:0] REG_HELD        = 8'h0E;
+  localparam bit [7:0] REG_LAST        = 8'h0E;
 
   // STATUS bits
   localparam bit [31:0] STATUS_BUSY    = 32'h1;
@@ -57,6 +58,7 @@
   localparam int READY_LIGHT  = 2;
   localparam int READY_HOST   = 3;
   localparam int READY_BURSTS = 4;
+  localparam int READY_DROPS  = 5;
 
   // Load ready rules
   localparam int RULE_NONE = 0;
@@ -262,6 +264,8 @@
   bit run_aborted = 1'b0;
   int expected_total = 0;
   int edges_received = 0;
+  int held_cycles = 0;
+  int drops_mid_record = 0;
   int edge_mismatches = 0;
   bit stray_valid_reported = 1'b0;
 
@@ -340,6 +344,25 @@
 
       // a long stall now and then fills the FIFO even where survivors are sparse
       READY_BURSTS: return (cycle % 1200) < 950 && (draw % 100) < 90;
+
+      // ready low for one cycle up to a few hundred, high for up to 40
+      READY_DROPS: begin
+        if (ready_regime_left == 0) begin
+          ready_regime = (ready_regime == 0) ? 1 : 0;
+          if (ready_regime == 0) begin
+            ready_regime_left = 1 + int'(draw % 40);
+          end else begin
+            case (next_random(agent_random) % 8)
+              0, 1, 2: ready_regime_left = 1 + int'(draw % 3);
+              3, 4:    ready_regime_left = 4 + int'(draw % 28);
+              5, 6:    ready_regime_left = 32 + int'(draw % 96);
+              default: ready_regime_left = 128 + int'(draw % 320);
+            endcase
+          end
+        end
+        ready_regime_left--;
+        return ready_regime == 0;
+      end
       READY_RANDOM: begin
         if (ready_regime_left == 0) begin
           ready_regime = int'(next_random(agent_random) % 5);
@@ -402,6 +425,16 @@
     if (edge_transfer && core_reset_acted) begin
       collect_edge(prev_edge_data);
     end
+
+    // held cycles as HELD counts them. A core reset also drops the counts
+    // still on their way to HELD.
+    if (prev_edge_valid && !prev_edge_ready && core_reset_acted) begin
+      held_cycles++;
+    end
+    if (core_quiet) begin
+      held_cycles = 0;
+    end
+
     if (!core_suspended && !prev_core_suspended && prev_edge_valid && !prev_edge_ready) begin
       if (!edge_o_valid) begin
         fail("edge_o_valid fell without a transfer");
@@ -460,6 +493,9 @@
     if (hold_from_edge >= 0 && edges_received >= hold_from_edge) begin
       edge_i_ready = 1'b0;
     end
+    if (prev_edge_ready && !edge_i_ready && edge_o_valid) begin
+      drops_mid_record++;
+    end
     prev_edge_ready = edge_i_ready;
     if (load_transfer || !load_i_valid) begin
       if (load_queue.size() > 0 && int'(next_random(agent_random) % 100) >= load_gap_percent) begin
@@ -518,6 +554,8 @@
   real host_ack_time = 0.0;
   int host_edges_at_req = 0;
   int host_edges_at_ack = 0;
+  int host_held_at_req = 0;
+  int host_held_at_ack = 0;
   int host_cycle_at_req = 0;
   int host_cycle_at_ack = 0;
 
@@ -573,6 +611,7 @@
           reg_i_wdata = host_request_data;
           host_req_time = $realtime;
           host_edges_at_req = edges_received;
+          host_held_at_req = held_cycles;
           host_cycle_at_req = cycle;
 
           // acknowledge
@@ -594,6 +633,7 @@
             host_ack_seen = 1'b1;
             host_ack_time = $realtime;
             host_edges_at_ack = edges_received;
+            host_held_at_ack = held_cycles;
             host_cycle_at_ack = cycle;
             host_result_completed = 1'b1;
           end
@@ -658,6 +698,17 @@
     host_post(1'b0, address, next_random(host_random), CHECK_VALUE, expected, what);
   endtask
 
+  // A read of HELD returns at least the held cycles before the request rose
+  // and at most those before the acknowledge rose
+  task automatic expect_held_between(input string what);
+    bit [31:0] value;
+    reg_read(REG_HELD, value);
+    if (int'(value) < host_held_at_req || int'(value) > host_held_at_ack) begin
+      fail($sformatf("%s: HELD reads %0d, while %0d to %0d cycles were held", what, value,
+                     host_held_at_req, host_held_at_ack));
+    end
+  endtask
+
   // Bits held by each writable register
   function automatic bit [31:0] field_mask(bit [7:0] address);
     case (address)
@@ -849,6 +900,7 @@
     stray_valid_reported = 1'b0;
     expected_total = case_edge_count;
     edges_received = 0;
+    held_cycles = 0;
     edge_mismatches = 0;
     last_edge_cycle = -1;
     load_ready_rise_cycle = -1;
@@ -1113,6 +1165,12 @@
         if (run_armed && !run_aborted && host_edges_at_ack < expected_total) begin
           fail($sformatf("BUSY fell with %0d of %0d edges transferred", host_edges_at_ack, expected_total));
         end
+
+        // the edge at which DONE rises has counted the last edges and held cycles
+        if (run_armed && !run_aborted) begin
+          expect_reg(REG_EDGES, 32'(edges_received), {case_name, " EDGES first read after DONE"});
+          expect_reg(REG_HELD, 32'(held_cycles), {case_name, " HELD first read after DONE"});
+        end
         break;
       end
 
@@ -1122,6 +1180,9 @@
         fail($sformatf("EDGES reads %0d during the run, while %0d to %0d edges were transferred",
                        value, host_edges_at_req, host_edges_at_ack));
       end
+      if (!run_aborted) begin
+        expect_held_between({case_name, " during the run"});
+      end
       reg_read(REG_ISSUED, value);
       if (value < issued_seen || value > expected_issued()) begin
         fail($sformatf("ISSUED reads %0d during the run after %0d, final %0d", value, issued_seen,
@@ -1150,6 +1211,7 @@
     end
     expect_reg(REG_STATUS, case_params[12], {case_name, " STATUS after the run"});
     expect_reg(REG_EDGES, case_params[8], {case_name, " EDGES"});
+    expect_reg(REG_HELD, 32'(held_cycles), {case_name, " HELD"});
     reg_read(REG_ISSUED, value);
     run_issued = longint'(value);
     if (value != expected_issued()) begin
@@ -1165,8 +1227,9 @@
                      run_done_cycle - run_start_cycle));
     end
     disarm_run();
-    note($sformatf("run %s: %0d edges, %0d mismatches, ISSUED %0d, ACTIVE %0d, %0d cycles", case_name,
-                   edges_received, edge_mismatches, run_issued, run_active, run_done_cycle - run_start_cycle));
+    note($sformatf("run %s: %0d edges, %0d mismatches, ISSUED %0d, ACTIVE %0d, HELD %0d, %0d cycles", case_name,
+                   edges_received, edge_mismatches, run_issued, run_active, held_cycles,
+                   run_done_cycle - run_start_cycle));
   endtask
 
   // The last few edges wait at the output while the walker issues its last
@@ -1220,6 +1283,7 @@
     expect_reg(REG_ISSUED, expected_issued(), {case_name, " ISSUED with the last edges held"});
     reg_read(REG_ACTIVE, active_held);
     expect_reg(REG_EDGES, 32'(hold_from_edge), {case_name, " EDGES with the last edges held"});
+    expect_held_between({case_name, " with the last edges held"});
     if (remaining > 0 && !edge_o_valid) begin
       fail($sformatf("%s: no edge waits at the output with %0d held", case_name, remaining));
     end
@@ -1784,11 +1848,11 @@
 
   // Refused starts
   task automatic test_refused();
-    bit [31:0] counters [0:2];
+    bit [31:0] counters [0:3];
     watchdog_ns = 30000.0;
     ready_mode = READY_LIGHT;
     load_and_run(CASE_SMALL);
-    for (int index = 0; index < 3; index++) begin
+    for (int index = 0; index < 4; index++) begin
       reg_read(REG_ISSUED + 8'(index), counters[index]);
     end
     for (int number = 0; refused_case_name(number) != ""; number++) begin
@@ -1800,13 +1864,102 @@
       start_run(1'b0);
       repeat (100) @(posedge clk);
       expect_reg(REG_STATUS, case_params[12], {case_name, " STATUS"});
-      for (int index = 0; index < 3; index++) begin
+      for (int index = 0; index < 4; index++) begin
         expect_reg(REG_ISSUED + 8'(index), counters[index], "counter after a refused start");
       end
     end
     load_and_run(CASE_SMALL);
   endtask
 
+  // HELD against the bench's count of held port cycles
+  task automatic test_held();
+    bit [31:0] value;
+    bit completed;
+    bit acknowledged;
+    longint issued_plain;
+    longint active_plain;
+    int held_before;
+    watchdog_ns = 150000.0;
+    expect_reg(REG_HELD, 32'h0, "HELD after reset");
+    prepare_case(CASE_MEDIUM);
+
+    // never back-pressured
+    ready_mode = READY_ALWAYS;
+    run_case();
+    issued_plain = run_issued;
+    active_plain = run_active;
+
+    // Held only at the end, where at most eight records are left, so the
+    // FIFO never stalls the walker and ACTIVE stays as without back-pressure
+    run_held_end();
+    if (run_active != active_plain || run_issued != issued_plain) begin
+      fail($sformatf("ISSUED %0d, ACTIVE %0d with the end held, %0d and %0d without back-pressure",
+                     run_issued, run_active, issued_plain, active_plain));
+    end
+    if (held_cycles == 0) begin
+      fail("bench: no cycle held at the end of the run");
+    end
+
+    // a refused start keeps HELD
+    held_before = held_cycles;
+    reg_write(REG_SEG_SHIFT, 32'd15);
+    start_run(1'b0);
+    expect_reg(REG_STATUS, STATUS_REFUSED | 32'h0000_1000, "STATUS after a start refused for SEG_SHIFT");
+    expect_reg(REG_HELD, 32'(held_before), "HELD after a refused start");
+    reg_write(REG_SEG_SHIFT, case_register(REG_SEG_SHIFT));
+
+    // bursts of every length, in mid-record and across the end of the run
+    ready_mode = READY_DROPS;
+    drops_mid_record = 0;
+    run_held_end();
+    if (run_issued != issued_plain) begin
+      fail($sformatf("ISSUED %0d with back-pressure, %0d without", run_issued, issued_plain));
+    end
+    if (drops_mid_record < 20) begin
+      fail($sformatf("bench: edge_i_ready fell only %0d times with a record waiting", drops_mid_record));
+    end
+    note($sformatf("edge_i_ready fell %0d times with a record waiting", drops_mid_record));
+
+    // a passing start clears HELD
+    ready_mode = READY_ALWAYS;
+    start_run(1'b1);
+    expect_reg(REG_HELD, 32'h0, "HELD first read in a run without back-pressure");
+    wait_run_done();
+    check_run();
+
+    // register-port reset alone in mid-traffic, HELD read first after it
+    ready_mode = READY_DROPS;
+    start_run(1'b1);
+    wait_for_edges(expected_total / 3);
+    access_in_reg_reset(1'b0, REG_HELD, 32'h0, 2, 4, value, completed, acknowledged);
+    reg_cycle();
+    expect_held_between("HELD first read after a register-port reset");
+    if (run_aborted) begin
+      fail("a register-port reset stopped the run");
+    end
+    wait_run_done();
+    check_run();
+
+    // core reset alone in mid-traffic, with held cycles on their way to HELD
+    start_run(1'b1);
+    wait_for_edges(expected_total / 2);
+    hold_output(30);
+    if (!edge_o_valid) begin
+      fail("bench: no record waits on the edge port before the core reset");
+    end
+    core_reset_assert();
+    repeat (4) @(posedge clk);
+    core_reset_release();
+    expect_reg(REG_HELD, 32'h0, "HELD first read after a core reset in mid-traffic");
+    expect_reg(REG_EDGES, 32'h0, "EDGES after a core reset in mid-traffic");
+    load_ready_rule = RULE_HIGH;
+
+    // counting again from the reset value
+    ready_mode = READY_DROPS;
+    write_params();
+    run_held_end();
+  endtask
+
   // Test selection
   initial begin : main
     int seed;
@@ -1830,6 +1983,7 @@
       "registers":    test_registers();
       "edges":        test_edges();
       "refused":      test_refused();
+      "held":         test_held();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
