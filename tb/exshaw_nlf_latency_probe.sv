// First-edge latency probe beside the functional testbench, for make latency
`timescale 1ns/1ps

// LATENCY_START names the start signal, a path from the testbench's top
module exshaw_nlf_latency_probe;

  bit enabled = 1'b0;
  int cycle = 0;
  int start_cycle = -1;
  int issue_cycle = -1;
  int survivor_cycle = -1;
  int edge_cycle = -1;
  logic [20:0] survivor_pair;

  initial begin
    enabled = $test$plusargs("latency");
  end

  always @(posedge exshaw_nlf_tb.clk) begin
    cycle++;
  end

  // Sampled at the falling edge, so every flag reads as it stood through
  // the cycle that the last rising edge began. Each event is the first
  // cycle after the start in which its register is high.
  always @(negedge exshaw_nlf_tb.clk) begin
    if (enabled) begin
      if (start_cycle < 0) begin
        if (`LATENCY_START === 1'b1) begin
          start_cycle = cycle;
          $display("LATENCY start %0d", cycle);
          if (exshaw_nlf_tb.dut.u_fifo.survivor_valid !== 1'b0 || exshaw_nlf_tb.edge_o_valid !== 1'b0) begin
            $display("LATENCY FAIL the survivor FIFO or the edge output is not empty at the start");
          end
        end
      end else begin
        if (issue_cycle < 0 && exshaw_nlf_tb.dut.u_walker.group_issued === 1'b1) begin
          issue_cycle = cycle;
          $display("LATENCY issue %0d", cycle);
        end
        if (survivor_cycle < 0 && exshaw_nlf_tb.dut.u_fifo.survivor_valid === 1'b1) begin
          survivor_cycle = cycle;
          survivor_pair = exshaw_nlf_tb.dut.u_fifo.survivor_entry[20:0];
          $display("LATENCY survivor %0d", cycle);
        end
        if (edge_cycle < 0 && exshaw_nlf_tb.edge_o_valid === 1'b1) begin
          edge_cycle = cycle;
          $display("LATENCY edge %0d", cycle);

          // atom numbers and first-edge flag sit in the same low bits of both
          if (survivor_cycle < 0 || exshaw_nlf_tb.edge_o_data[20:0] !== survivor_pair) begin
            $display("LATENCY FAIL the first edge record is not the first survivor written");
          end
        end
      end
    end
  end

endmodule

// Clock-gate cell: a latch open while CLK is low, as in the kit
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
