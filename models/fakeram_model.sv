// Behavioural single-port SRAM: a write replaces the word, and an edge with
// chip enable low leaves the output unknown, as the kit's timing view assumes
module fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [WORDS];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
