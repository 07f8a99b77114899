// Round to nearest even and saturate to 16 bits
//
// The input holds the value plus half an output LSB (2^(SHIFT-1)), which the
// partial-product constant adds for free, so dropping the low SHIFT bits
// rounds half up. A tie leaves those bits all zero, and the quotient then
// steps back by one when it came out odd. An addend already in whole output
// LSBs (the interpolation intercept) must not decide the parity, so its low
// bit comes in on addend_odd and the parity is taken without it. With
// addend_odd tied low the borrow is constant and the step is a bit clear.
module nlf_round #(
  parameter int WIDTH = 32,
  parameter int SHIFT = 16
) (
  input  logic [WIDTH-1:0] biased,
  input  logic             addend_odd,
  output logic [15:0]      rounded
);

  localparam int QUOTIENT_WIDTH = WIDTH - SHIFT;

  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic                      tie;
  logic                      step;
  logic                      borrow;
  logic                      sign;
  logic                      overflow;

  always_comb begin
    tie = ~|biased[SHIFT-1:0];
    step = tie & (biased[SHIFT] ^ addend_odd);
    borrow = tie & addend_odd & ~biased[SHIFT];
    quotient[QUOTIENT_WIDTH-1:1] = biased[WIDTH-1:SHIFT+1] - (QUOTIENT_WIDTH - 1)'(borrow);
    quotient[0] = biased[SHIFT] ^ step;
    sign = quotient[QUOTIENT_WIDTH-1];
    overflow = quotient[QUOTIENT_WIDTH-1:15] != {(QUOTIENT_WIDTH - 15){sign}};
    if (overflow) begin
      rounded = {sign, {15{~sign}}};
    end else begin
      rounded = quotient[15:0];
    end
  end

endmodule
