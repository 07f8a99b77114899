// Four-state check of the exshaw_nlf outputs after reset, for Icarus
`timescale 1ns/1ps

module exshaw_nlf_fourstate_tb;

  localparam string CASE_FOLDER = "tests/cases/edge_cells";
  localparam real TIMEOUT_NS = 100000.0;

  // Clocks at their func periods
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4705 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  // Design under test
  `include "tb/exshaw_nlf_dut.svh"

  // Outputs are judged from the release of both resets on
  bit armed = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int register_samples = 0;
  int edges = 0;

  task automatic unknown(input string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("[%0.3f ns] %0s is unknown", $realtime, what);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      core_samples++;
      if ($isunknown(load_o_ready)) unknown("load_o_ready");
      if ($isunknown(edge_o_valid)) unknown("edge_o_valid");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (edge_o_valid === 1'b1 && $isunknown(edge_o_data)) unknown("edge_o_data with edge_o_valid");
    end
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      register_samples++;
      if ($isunknown(reg_o_ack)) unknown("reg_o_ack");
      if (reg_o_ack === 1'b1 && $isunknown(reg_o_rdata)) unknown("reg_o_rdata with reg_o_ack");
    end
  end

  // Engine ready in a fixed irregular pattern
  int ready_step = 0;

  always @(posedge clk) begin
    if (edge_o_valid === 1'b1 && edge_i_ready) begin
      edges++;
    end
    ready_step <= ready_step + 1;
    edge_i_ready <= ready_step % 7 < 4;
  end

  // Register port
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    @(posedge reg_clk);
    #1.0;
    reg_i_req = 1'b1;
    reg_i_write = write;
    reg_i_addr = address;
    reg_i_wdata = data;
    do @(posedge reg_clk); while (reg_o_ack !== 1'b1);
    read_data = reg_o_rdata;
    #1.0;
    reg_i_req = 1'b0;
    do @(posedge reg_clk); while (reg_o_ack !== 1'b0);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // Load port, driven at the falling edge. load_o_ready is registered, so
  // its value there holds through the next rising edge.
  task automatic load_beat(input logic [63:0] data);
    bit taken;
    @(negedge clk);
    load_i_valid = 1'b1;
    load_i_data = data;
    taken = load_o_ready === 1'b1;
    @(posedge clk);
    while (!taken) begin
      @(negedge clk);
      taken = load_o_ready === 1'b1;
      @(posedge clk);
    end
    #0.1;
    load_i_valid = 1'b0;
  endtask

  logic [31:0] params [0:13];
  logic [63:0] positions [0:1023];
  logic [31:0] cells [0:255];
  logic [255:0] table_rows [0:63];
  bit [31:0] value;

  initial begin
    $readmemh({CASE_FOLDER, "/params.hex"}, params);
    $readmemh({CASE_FOLDER, "/positions.hex"}, positions, 0, params[7] - 1);
    $readmemh({CASE_FOLDER, "/cells.hex"}, cells);
    $readmemh({CASE_FOLDER, "/table.hex"}, table_rows);

    // Both resets for eight register clocks
    repeat (8) @(posedge reg_clk);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    armed = 1'b1;

    // A few accesses
    reg_access(1'b0, 8'h00, 32'd0, value);
    $display("ID 0x%08h", value);
    reg_access(1'b0, 8'h02, 32'd0, value);
    $display("STATUS 0x%08h", value);

    // Memories
    reg_write(8'h0A, 32'h0000_0000);
    for (int atom = 0; atom < params[7]; atom++) begin
      load_beat(positions[atom]);
    end
    reg_write(8'h0A, 32'h0000_0001);
    for (int row = 0; row < 256; row++) begin
      load_beat({32'd0, cells[row]});
    end
    reg_write(8'h0A, 32'h0000_0002);
    for (int row = 0; row < 64; row++) begin
      for (int beat = 0; beat < 4; beat++) begin
        load_beat(table_rows[row][64 * beat +: 64]);
      end
    end
    $display("%0d atoms, 256 cell rows and 64 table rows loaded", params[7]);

    // Parameters and start
    for (int index = 0; index < 7; index++) begin
      reg_write(8'(3 + index), params[index]);
    end
    reg_write(8'h01, 32'd1);
    do reg_access(1'b0, 8'h02, 32'd0, value); while (value[0] !== 1'b0);
    $display("STATUS 0x%08h after the run", value);
    reg_access(1'b0, 8'h0D, 32'd0, value);
    $display("EDGES %0d, %0d transferred, %0d expected", value, edges, params[8]);
    $display("%0d core and %0d register clock samples, %0d unknown", core_samples, register_samples, unknowns);
    if (unknowns == 0 && edges == params[8]) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("timeout at %0.1f ns", TIMEOUT_NS);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule

// Clock-gate cell for Icarus: a latch open while CLK is low, as in the kit.
// The kit's own model carries the RVT name only.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
