// Partial-product rows of an integer multiply, for a carry-save tree
//
// Row i holds the multiplicand times bit i of the multiplier, shifted by i.
// A term whose weight is negative (one sign bit of a signed operand times an
// ordinary bit) is entered inverted, and the last row carries the constant
// that this owes, plus BIAS. The rows then add up, modulo 2^WIDTH, to the
// product plus BIAS, with no sign extension.
module nlf_partial_products #(
  parameter int     MULTIPLICAND_WIDTH  = 16,
  parameter int     MULTIPLIER_WIDTH    = 16,
  parameter bit     MULTIPLICAND_SIGNED = 1'b1,
  parameter bit     MULTIPLIER_SIGNED   = 1'b1,
  parameter int     WIDTH               = 32,
  parameter longint BIAS                = 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]       multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]         multiplier,
  output logic [MULTIPLIER_WIDTH:0][WIDTH-1:0] rows
);

  function automatic bit negative(int row, int column);
    bit multiplicand_sign;
    bit multiplier_sign;
    multiplicand_sign = MULTIPLICAND_SIGNED && (column == MULTIPLICAND_WIDTH - 1);
    multiplier_sign = MULTIPLIER_SIGNED && (row == MULTIPLIER_WIDTH - 1);
    return multiplicand_sign ^ multiplier_sign;
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(BIAS);
    for (int row = 0; row < MULTIPLIER_WIDTH; row++) begin
      for (int column = 0; column < MULTIPLICAND_WIDTH; column++) begin
        if (negative(row, column)) begin
          total = total - (WIDTH'(1) << (row + column));
        end
      end
    end
    return total;
  endfunction

  function automatic logic [MULTIPLICAND_WIDTH-1:0] inverted_terms(int row);
    logic [MULTIPLICAND_WIDTH-1:0] mask;
    for (int column = 0; column < MULTIPLICAND_WIDTH; column++) begin
      mask[column] = negative(row, column);
    end
    return mask;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [MULTIPLIER_WIDTH-1:0][WIDTH-1:0] shifted;

  // Product terms
  for (genvar row = 0; row < MULTIPLIER_WIDTH; row++) begin : g_row
    localparam logic [MULTIPLICAND_WIDTH-1:0] INVERTED = inverted_terms(row);

    logic [MULTIPLICAND_WIDTH-1:0] terms;

    assign terms = (multiplicand & {MULTIPLICAND_WIDTH{multiplier[row]}}) ^ INVERTED;
    assign shifted[row] = WIDTH'(terms) << row;
  end

  // Inversion constant and bias
  always_comb begin
    rows = {CORRECTION, shifted};
  end

endmodule
