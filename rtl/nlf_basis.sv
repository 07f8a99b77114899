// Edge basis pipeline
//
// Takes one survivor a cycle, looks up the segment of r squared in the
// interpolation table, interpolates 1/r and the six radial channels, scales d
// by 1/r into the unit vector and forms the l = 2 terms from its products.
// Every multiply is a carry-save tree in one stage, followed by a
// carry-propagate add and the rounding. The whole pipeline freezes while
// basis_stall is high, and the table repeats its last read so that the row
// in flight is kept.
module nlf_basis (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   seg_shift,

  input  logic         survivor_valid,
  input  logic [95:0]  survivor_entry,
  output logic         survivor_read,

  output logic         table_read_enable,
  output logic [5:0]   table_read_address,
  output logic         table_hold,
  input  logic [255:0] table_read_data,

  input  logic         basis_stall,
  output logic         record_valid,
  output logic [244:0] record_data,
  output logic         pipeline_busy
);

  localparam int STAGES = 10;
  localparam int CHANNELS = 7;
  localparam int VALUE_WIDTH = 33;
  localparam int UNIT_WIDTH = 31;
  localparam int HARMONIC_WIDTH = 33;

  // Stage valids and clock gates
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clock;

  // survivor_read is only survivor_valid gated by the registered stall, which
  // keeps the FIFO's occupancy path short
  assign stage_load = {valid[STAGES-2:0], survivor_valid} & {STAGES{~basis_stall}};
  assign survivor_read = stage_load[0];
  assign record_valid = valid[STAGES-1];
  assign pipeline_busy = |valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (!basis_stall) begin
      valid <= {valid[STAGES-2:0], survivor_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    nlf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Table address
  logic [20:0]      entry_pair;
  logic [2:0][14:0] entry_difference;
  logic [29:0]      entry_r2;
  logic [21:0]      entry_window;

  always_ff @(posedge stage_clock[0]) begin
    entry_pair <= survivor_entry[20:0];
    entry_difference <= survivor_entry[65:21];
    entry_r2 <= survivor_entry[95:66];
  end

  // SEG_SHIFT is 16 to 22, so its low three bits are SEG_SHIFT - 16
  assign entry_window = 22'(entry_r2 >> seg_shift[2:0]);
  assign table_read_enable = valid[0];
  assign table_read_address = entry_window[21:16];
  assign table_hold = basis_stall;

  // Table read
  logic [20:0]      lookup_pair;
  logic [2:0][14:0] lookup_difference;
  logic [15:0]      lookup_fraction;

  always_ff @(posedge stage_clock[1]) begin
    lookup_pair <= entry_pair;
    lookup_difference <= entry_difference;
    lookup_fraction <= entry_window[15:0];
  end

  // Table row registered
  logic [20:0]                      row_pair;
  logic [2:0][14:0]                 row_difference;
  logic [15:0]                      row_fraction;
  logic [CHANNELS-1:0][15:0]        row_intercept;
  logic [CHANNELS-1:0][15:0]        row_slope;

  always_ff @(posedge stage_clock[2]) begin
    row_pair <= lookup_pair;
    row_difference <= lookup_difference;
    row_fraction <= lookup_fraction;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      row_intercept[channel] <= table_read_data[32 * channel +: 16];
      row_slope[channel] <= table_read_data[32 * channel + 16 +: 16];
    end
  end

  // Interpolation products, carry-save
  logic [20:0]                          interpolation_pair;
  logic [2:0][14:0]                     interpolation_difference;
  logic [CHANNELS-1:0][VALUE_WIDTH-1:0] interpolation_sum;
  logic [CHANNELS-1:0][VALUE_WIDTH-1:0] interpolation_carry;
  logic [CHANNELS-1:0][VALUE_WIDTH-1:0] interpolation_sum_next;
  logic [CHANNELS-1:0][VALUE_WIDTH-1:0] interpolation_carry_next;
  logic [CHANNELS-1:0]                  interpolation_odd;
  logic [CHANNELS-1:0]                  intercept_odd;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_interpolation
    logic [16:0][VALUE_WIDTH-1:0] products;
    logic [17:0][VALUE_WIDTH-1:0] rows;

    // The bias is half an LSB of the 2^-16 rounding
    nlf_partial_products #(
      .MULTIPLICAND_WIDTH  (16),
      .MULTIPLIER_WIDTH    (16),
      .MULTIPLICAND_SIGNED (1'b1),
      .MULTIPLIER_SIGNED   (1'b0),
      .WIDTH               (VALUE_WIDTH),
      .BIAS                (64'd32768)
    ) u_products (
      .multiplicand (row_slope[channel]),
      .multiplier   (row_fraction),
      .rows         (products)
    );

    // Intercept at 2^16, added ahead of the rounding
    assign rows = {{row_intercept[channel][15], row_intercept[channel], 16'd0}, products};
    assign intercept_odd[channel] = row_intercept[channel][0];

    nlf_compress #(
      .ROWS  (18),
      .WIDTH (VALUE_WIDTH)
    ) u_compress (
      .rows  (rows),
      .sum   (interpolation_sum_next[channel]),
      .carry (interpolation_carry_next[channel])
    );
  end

  always_ff @(posedge stage_clock[3]) begin
    interpolation_pair <= row_pair;
    interpolation_difference <= row_difference;
    interpolation_sum <= interpolation_sum_next;
    interpolation_carry <= interpolation_carry_next;
    interpolation_odd <= intercept_odd;
  end

  // Interpolation sum
  logic [20:0]               rounding_pair;
  logic [2:0][14:0]          rounding_difference;
  logic [CHANNELS-1:0][17:0] rounding_value;
  logic [CHANNELS-1:0][17:0] rounding_value_next;
  logic [CHANNELS-1:0]       rounding_odd;

  // Only the quotient and a sticky bit of the low half are kept, which is
  // all the tie test needs
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_interpolation_sum
    logic [VALUE_WIDTH-1:0] total;

    always_comb begin
      total = interpolation_sum[channel] + interpolation_carry[channel];
      rounding_value_next[channel] = {total[VALUE_WIDTH-1:16], |total[15:0]};
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    rounding_pair <= interpolation_pair;
    rounding_difference <= interpolation_difference;
    rounding_value <= rounding_value_next;
    rounding_odd <= interpolation_odd;
  end

  // Round and saturate
  logic [20:0]               value_pair;
  logic [2:0][14:0]          value_difference;
  logic [CHANNELS-1:0][15:0] value;
  logic [CHANNELS-1:0][15:0] value_next;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_value
    nlf_round #(
      .WIDTH (18),
      .SHIFT (1)
    ) u_round (
      .biased     (rounding_value[channel]),
      .addend_odd (rounding_odd[channel]),
      .rounded    (value_next[channel])
    );
  end

  always_ff @(posedge stage_clock[5]) begin
    value_pair <= rounding_pair;
    value_difference <= rounding_difference;
    value <= value_next;
  end

  // Unit vector products, carry-save
  logic [20:0]                    scaled_pair;
  logic [5:0][15:0]               scaled_radial;
  logic [2:0][UNIT_WIDTH-1:0]     scaled_sum;
  logic [2:0][UNIT_WIDTH-1:0]     scaled_carry;
  logic [2:0][UNIT_WIDTH-1:0]     scaled_sum_next;
  logic [2:0][UNIT_WIDTH-1:0]     scaled_carry_next;

  for (genvar axis = 0; axis < 3; axis++) begin : g_scaled
    logic [15:0][UNIT_WIDTH-1:0] rows;

    // The bias is half an LSB of the 2^-8 rounding
    nlf_partial_products #(
      .MULTIPLICAND_WIDTH  (16),
      .MULTIPLIER_WIDTH    (15),
      .MULTIPLICAND_SIGNED (1'b1),
      .MULTIPLIER_SIGNED   (1'b1),
      .WIDTH               (UNIT_WIDTH),
      .BIAS                (64'd128)
    ) u_products (
      .multiplicand (value[0]),
      .multiplier   (value_difference[axis]),
      .rows         (rows)
    );

    nlf_compress #(
      .ROWS  (16),
      .WIDTH (UNIT_WIDTH)
    ) u_compress (
      .rows  (rows),
      .sum   (scaled_sum_next[axis]),
      .carry (scaled_carry_next[axis])
    );
  end

  always_ff @(posedge stage_clock[6]) begin
    scaled_pair <= value_pair;
    scaled_radial <= value[CHANNELS-1:1];
    scaled_sum <= scaled_sum_next;
    scaled_carry <= scaled_carry_next;
  end

  // Unit vector, x, y and z
  logic [20:0]      unit_pair;
  logic [5:0][15:0] unit_radial;
  logic [2:0][15:0] unit;
  logic [2:0][15:0] unit_next;

  for (genvar axis = 0; axis < 3; axis++) begin : g_unit
    logic [UNIT_WIDTH-1:0] total;

    assign total = scaled_sum[axis] + scaled_carry[axis];

    nlf_round #(
      .WIDTH (UNIT_WIDTH),
      .SHIFT (8)
    ) u_round (
      .biased     (total),
      .addend_odd (1'b0),
      .rounded    (unit_next[axis])
    );
  end

  always_ff @(posedge stage_clock[7]) begin
    unit_pair <= scaled_pair;
    unit_radial <= scaled_radial;
    unit <= unit_next;
  end

  // l = 2 terms, carry-save
  //
  // Each term gets its own tree, in record order: xy, yz, 2z^2 - x^2 - y^2,
  // xz, x^2 - y^2. The squares come from folded rows, so the 2z^2 - x^2 - y^2
  // tree has 28 rows and takes seven adder levels. Every tree carries the
  // 2^14 rounding bias in its constant row.
  logic [20:0]                    harmonic_pair;
  logic [5:0][15:0]               harmonic_radial;
  logic [2:0][15:0]               harmonic_unit;
  logic [4:0][HARMONIC_WIDTH-1:0] harmonic_sum;
  logic [4:0][HARMONIC_WIDTH-1:0] harmonic_carry;
  logic [4:0][HARMONIC_WIDTH-1:0] harmonic_sum_next;
  logic [4:0][HARMONIC_WIDTH-1:0] harmonic_carry_next;
  logic [4:0][HARMONIC_WIDTH-2:0] harmonic_sum_low;
  logic [1:0]                     harmonic_sum_top;

  // xy, yz and xz
  for (genvar product = 0; product < 3; product++) begin : g_mixed
    localparam int FIRST = (product == 1) ? 1 : 0;
    localparam int SECOND = (product == 0) ? 1 : 2;
    localparam int TERM = (product == 2) ? 3 : product;

    logic [16:0][HARMONIC_WIDTH-1:0] rows;

    nlf_partial_products #(
      .MULTIPLICAND_WIDTH  (16),
      .MULTIPLIER_WIDTH    (16),
      .MULTIPLICAND_SIGNED (1'b1),
      .MULTIPLIER_SIGNED   (1'b1),
      .WIDTH               (HARMONIC_WIDTH),
      .BIAS                (64'd16384)
    ) u_products (
      .multiplicand (unit[FIRST]),
      .multiplier   (unit[SECOND]),
      .rows         (rows)
    );

    nlf_compress #(
      .ROWS  (17),
      .WIDTH (HARMONIC_WIDTH)
    ) u_compress (
      .rows  (rows),
      .sum   (harmonic_sum_next[TERM]),
      .carry (harmonic_carry_next[TERM])
    );
  end

  // 2z^2 - x^2 - y^2
  logic [27:0][HARMONIC_WIDTH-1:0] axial_rows;

  nlf_square_rows #(
    .TERMS    (3),
    .NEGATIVE (3'b011),
    .DOUBLE   (3'b100),
    .WIDTH    (HARMONIC_WIDTH),
    .BIAS     (64'd16384)
  ) u_axial_rows (
    .values (unit),
    .rows   (axial_rows)
  );

  nlf_compress #(
    .ROWS  (28),
    .WIDTH (HARMONIC_WIDTH)
  ) u_axial_compress (
    .rows  (axial_rows),
    .sum   (harmonic_sum_next[2]),
    .carry (harmonic_carry_next[2])
  );

  // x^2 - y^2
  logic [18:0][HARMONIC_WIDTH-1:0] planar_rows;

  nlf_square_rows #(
    .TERMS    (2),
    .NEGATIVE (3'b010),
    .DOUBLE   (3'b000),
    .WIDTH    (HARMONIC_WIDTH),
    .BIAS     (64'd16384)
  ) u_planar_rows (
    .values (unit[1:0]),
    .rows   (planar_rows)
  );

  nlf_compress #(
    .ROWS  (19),
    .WIDTH (HARMONIC_WIDTH)
  ) u_planar_compress (
    .rows  (planar_rows),
    .sum   (harmonic_sum_next[4]),
    .carry (harmonic_carry_next[4])
  );

  always_ff @(posedge stage_clock[8]) begin
    harmonic_pair <= unit_pair;
    harmonic_radial <= unit_radial;
    harmonic_unit <= {unit[0], unit[2], unit[1]};
    harmonic_sum_low[0] <= harmonic_sum_next[0][HARMONIC_WIDTH-2:0];
    harmonic_sum_low[1] <= harmonic_sum_next[1][HARMONIC_WIDTH-2:0];
    harmonic_sum_low[2] <= harmonic_sum_next[2][HARMONIC_WIDTH-2:0];
    harmonic_sum_low[3] <= harmonic_sum_next[3][HARMONIC_WIDTH-2:0];
    harmonic_sum_low[4] <= harmonic_sum_next[4][HARMONIC_WIDTH-2:0];
    harmonic_sum_top <= {harmonic_sum_next[4][HARMONIC_WIDTH-1], harmonic_sum_next[2][HARMONIC_WIDTH-1]};
    harmonic_carry <= harmonic_carry_next;
  end

  // The top bit of the xy, yz and xz sum rows is 1 for every input, as
  // synthesis finds from the shape of their trees, so it is not registered
  always_comb begin
    for (int term = 0; term < 5; term++) begin
      harmonic_sum[term] = {1'b1, harmonic_sum_low[term]};
    end
    harmonic_sum[2][HARMONIC_WIDTH-1] = harmonic_sum_top[0];
    harmonic_sum[4][HARMONIC_WIDTH-1] = harmonic_sum_top[1];
  end

  // l = 2 round and saturate
  logic [4:0][15:0] harmonic;

  for (genvar term = 0; term < 5; term++) begin : g_harmonic_round
    logic [HARMONIC_WIDTH-1:0] total;

    assign total = harmonic_sum[term] + harmonic_carry[term];

    nlf_round #(
      .WIDTH (HARMONIC_WIDTH),
      .SHIFT (15)
    ) u_round (
      .biased     (total),
      .addend_odd (1'b0),
      .rounded    (harmonic[term])
    );
  end

  // Edge record
  always_ff @(posedge stage_clock[9]) begin
    record_data <= {harmonic, harmonic_unit, harmonic_radial, harmonic_pair};
  end

endmodule
