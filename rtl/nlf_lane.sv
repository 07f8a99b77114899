// A candidate lane tests one pair a cycle in four register stages after the
// read stage. It adds the group's center offset (s - x_i) to the atom's
// position, squares the three magnitudes as partial products of their 7-bit
// halves, sums them in stage 4 and compares r^2 exactly with the cutoff in
// stage 5. A component of 16 A or more rejects the pair whatever the sum.
module nlf_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [27:0] cutoff_sq,
  input  logic [47:0] lane_position,
  input  logic [9:0]  lane_number,
  input  logic [53:0] center_offset,
  output logic        lane_pass,
  output logic [9:0]  lane_survivor_number,
  output logic [44:0] lane_delta,
  output logic [29:0] lane_r2
);

  logic gated_clk;

  logic [2:0]       axis_saturated;
  logic [2:0][13:0] magnitude_q;
  logic [2:0][14:0] delta_q;
  logic             saturated_q;
  logic [9:0]       number_q;

  logic [2:0][13:0] high_square_q;
  logic [2:0][13:0] cross_q;
  logic [2:0][13:0] low_square_q;
  logic [2:0][14:0] delta_square_q;
  logic             saturated_square_q;
  logic [9:0]       number_square_q;

  logic [29:0]      r2_q;
  logic [2:0][14:0] delta_sum_q;
  logic             saturated_sum_q;
  logic [9:0]       number_sum_q;

  // Stage clock
  nlf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [17:0] difference;
    logic [13:0] magnitude;

    // Difference and magnitude
    assign difference = {2'b00, lane_position[16*axis +: 16]} + center_offset[18*axis +: 18];
    assign magnitude = (difference[13:0] ^ {14{difference[17]}}) + 14'(difference[17]);

    // The flag is taken from d itself, beside the magnitude. A negative d
    // saturates below -16383, and -16384 is caught by its zero low bits.
    assign axis_saturated[axis] = difference[17] ? (~&difference[16:14] | (difference[13:0] == 0)) : |difference[16:14];

    // A saturated pair is rejected at the compare, so the magnitude is passed
    // on unclamped.
    always_ff @(posedge gated_clk) begin
      magnitude_q[axis] <= magnitude;
      delta_q[axis] <= difference[14:0];
    end

    // Partial squares of the 7-bit halves
    always_ff @(posedge gated_clk) begin
      high_square_q[axis] <= magnitude_q[axis][13:7] * magnitude_q[axis][13:7];
      cross_q[axis] <= magnitude_q[axis][13:7] * magnitude_q[axis][6:0];
      low_square_q[axis] <= magnitude_q[axis][6:0] * magnitude_q[axis][6:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    saturated_q <= |axis_saturated;
    number_q <= lane_number;
  end

  always_ff @(posedge gated_clk) begin
    delta_square_q <= delta_q;
    saturated_square_q <= saturated_q;
    number_square_q <= number_q;
  end

  // Sum of squares. Each high and low square share one word because they do
  // not overlap, and the cross term counts twice, hence the shift of 8.
  always_ff @(posedge gated_clk) begin
    r2_q <= {2'b00, high_square_q[0], low_square_q[0]}
          + {2'b00, high_square_q[1], low_square_q[1]}
          + {2'b00, high_square_q[2], low_square_q[2]}
          + {8'b0, cross_q[0], 8'b0}
          + {8'b0, cross_q[1], 8'b0}
          + {8'b0, cross_q[2], 8'b0};
    delta_sum_q <= delta_square_q;
    saturated_sum_q <= saturated_square_q;
    number_sum_q <= number_square_q;
  end

  // Cutoff compare
  always_ff @(posedge gated_clk) begin
    lane_pass <= ~saturated_sum_q & (r2_q <= {2'b00, cutoff_sq});
    lane_r2 <= r2_q;
    lane_delta <= delta_sum_q;
    lane_survivor_number <= number_sum_q;
  end

endmodule
