// Partial-product rows of a signed sum of squares
//
// The square of a 16-bit value has each cross term twice, so each pair is
// entered once at double weight, and the folded triangle packs into nine rows
// (row i beside row i + 9). Bit k of NEGATIVE subtracts square k instead of
// adding it, and bit k of DOUBLE doubles it, for up to three squares. Terms
// of negative weight are entered inverted, and the last row carries the
// constant that this owes, plus BIAS. The rows add up, modulo 2^WIDTH, to
// BIAS plus the scaled sum of squares.
module nlf_square_rows #(
  parameter int       TERMS    = 2,
  parameter bit [2:0] NEGATIVE = 3'b010,
  parameter bit [2:0] DOUBLE   = 3'b000,
  parameter int       WIDTH    = 33,
  parameter longint   BIAS     = 0
) (
  input  logic [TERMS-1:0][15:0]      values,
  output logic [9*TERMS:0][WIDTH-1:0] rows
);

  localparam int ROWS = 9 * TERMS;

  // Weight of x_i x_j, i <= j, in the square of x
  function automatic int position(int term, int i, int j);
    return ((i == j) ? 2 * i : i + j + 1) + int'(DOUBLE[term]);
  endfunction

  // The sign bit weighs -2^15, so the cross terms with bit 15 are negative
  function automatic bit negative(int term, int i, int j);
    return ((j == 15) && (i != 15)) ^ NEGATIVE[term];
  endfunction

  function automatic int row_of(int term, int i);
    return 9 * term + ((i >= 9) ? i - 9 : i);
  endfunction

  function automatic bit occupied(int row, int column);
    bit found;
    found = 1'b0;
    for (int term = 0; term < TERMS; term++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i; j < 16; j++) begin
          if (row_of(term, i) == row && position(term, i, j) == column) begin
            found = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(BIAS);
    for (int term = 0; term < TERMS; term++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i; j < 16; j++) begin
          if (negative(term, i, j)) begin
            total = total - (WIDTH'(1) << position(term, i, j));
          end
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [ROWS-1:0][WIDTH-1:0] terms;

  // Product terms
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar i = 0; i < 16; i++) begin : g_row
      for (genvar j = i; j < 16; j++) begin : g_column
        localparam int ROW = row_of(term, i);
        localparam int COLUMN = position(term, i, j);
        localparam bit INVERTED = negative(term, i, j);

        if (COLUMN < WIDTH) begin : g_term_bit
          assign terms[ROW][COLUMN] = (values[term][i] & values[term][j]) ^ INVERTED;
        end
      end
    end
  end

  // Empty places
  for (genvar row = 0; row < ROWS; row++) begin : g_empty_row
    for (genvar column = 0; column < WIDTH; column++) begin : g_empty_column
      if (!occupied(row, column)) begin : g_empty_bit
        assign terms[row][column] = 1'b0;
      end
    end
  end

  // Inversion constant and bias
  always_comb begin
    rows = {CORRECTION, terms};
  end

endmodule
