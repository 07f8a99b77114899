// Scan shift test of the exshaw_nlf netlist
`timescale 1ns/1ps

module exshaw_nlf_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARKER_BITS = 16;
  localparam bit [MARKER_BITS-1:0] MARKER = 16'hE4B1;

  // Both clocks at the 10 ns shift period
  logic clk = 1'b1;
  logic reg_clk = 1'b1;

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic load_o_ready;
  logic edge_o_valid;
  logic [244:0] edge_o_data;
  logic reg_o_ack;
  logic [31:0] reg_o_rdata;

  exshaw_nlf dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .load_i_valid (1'b0),
    .load_i_data  (64'd0),
    .load_o_ready (load_o_ready),
    .edge_o_valid (edge_o_valid),
    .edge_o_data  (edge_o_data),
    .edge_i_ready (1'b0),
    .reg_i_req    (1'b0),
    .reg_i_write  (1'b0),
    .reg_i_addr   (8'd0),
    .reg_i_wdata  (32'd0),
    .reg_o_ack    (reg_o_ack),
    .reg_o_rdata  (reg_o_rdata),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit stimulus [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // Find where the pattern of one chain came out, and with which polarity
  task automatic locate(int chain, int cycles, output int delay, output bit flipped);
    int span = length[chain] + MARKER_BITS;
    delay = -1;
    flipped = 1'b0;
    for (int start = 0; start + span <= cycles; start++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < span && match; bit_index++) begin
          match = observed[chain][start + bit_index] == (stimulus[chain][bit_index] ^ polarity[0]);
        end
        if (match) begin
          delay = start;
          flipped = polarity[0];
          return;
        end
      end
    end
  endtask

  int longest = 0;
  int cycles;
  int failures = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity)) begin
        $display("chain %0d: no length or polarity given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = polarity[0];
      longest = chain_length > longest ? chain_length : longest;
    end
    cycles = 2 * longest + MARKER_BITS + 8;
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flops are longer than the bench holds", longest);
      $display("SCAN FAIL");
      $finish;
    end

    // A random stream of chain length, then the marker, then random fill
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int offset;
        offset = cycle - length[chain];
        if (offset >= 0 && offset < MARKER_BITS) begin
          stimulus[chain][cycle] = MARKER[MARKER_BITS - 1 - offset];
        end else begin
          stimulus[chain][cycle] = 1'($urandom);
        end
      end
    end

    // Each falling edge samples the outputs and drives the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end
    $display("%0d shift cycles", cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit flipped;
      locate(chain, cycles, delay, flipped);
      if (delay < 0) begin
        $display("chain %0d: %0d flops, pattern never came out: FAIL", chain, length[chain]);
        failures++;
      end else if (delay != length[chain] || flipped != invert[chain]) begin
        $display("chain %0d: %0d flops and %0s expected, pattern out after %0d shifts, %0s: FAIL",
                 chain, length[chain], polarity_name(invert[chain]), delay, polarity_name(flipped));
        failures++;
      end else begin
        $display("chain %0d: %0d flops, pattern and marker out after %0d shifts, %0s: PASS",
                 chain, length[chain], delay, polarity_name(flipped));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
