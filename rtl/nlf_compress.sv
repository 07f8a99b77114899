// Carry-save reduction of many rows to a sum and a carry row
//
// Each level feeds every group of three rows through a row of full adders
// and passes the rest on, so n rows take about log1.5(n / 2) adder delays.
// The result keeps sum + carry equal to the sum of the rows modulo 2^WIDTH.
// ROWS must be at least two.
module nlf_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int first_node(int level);
    int total;
    total = 0;
    for (int k = 0; k < level; k++) begin
      total += rows_at(k);
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES  = first_node(LEVELS) + 2;

  // Rows of every level, level 0 first
  logic [WIDTH-1:0] node [NODES];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    always_comb begin
      node[row] = rows[row];
    end
  end

  // Full-adder levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int FROM   = first_node(level);
    localparam int TO     = first_node(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      always_comb begin
        a = node[FROM + 3 * group];
        b = node[FROM + 3 * group + 1];
        c = node[FROM + 3 * group + 2];
        node[TO + 2 * group] = a ^ b ^ c;
        node[TO + 2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      always_comb begin
        node[TO + rest - GROUPS] = node[FROM + rest];
      end
    end
  end

  // Last level
  always_comb begin
    sum = node[NODES - 2];
    carry = node[NODES - 1];
  end

endmodule
