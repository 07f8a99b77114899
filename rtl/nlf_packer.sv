// The packer compacts the survivors of one group into the first slots of its
// output register, in lane order, and builds their survivor FIFO entries. The
// group's lane mask, center number and first-group flag wait in a delay line
// as deep as a lane, so they meet the lane results of the same group. The
// first survivor of each center gets the first-edge flag.
module nlf_packer #(
  parameter int LANES = 4,
  parameter int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        stall,
  input  logic                        group_valid,
  input  logic                        group_first,
  input  logic [LANES-1:0]            group_mask,
  input  logic [9:0]                  center_number,
  input  logic [LANES-1:0]            lane_pass,
  input  logic [LANES-1:0][9:0]       lane_survivor_number,
  input  logic [LANES-1:0][44:0]      lane_delta,
  input  logic [LANES-1:0][29:0]      lane_r2,
  output logic [COUNT_WIDTH-1:0]      pack_count,
  output logic [LANES-1:0][95:0]      pack_entry,
  output logic                        busy
);

  // Matches the four register stages of nlf_lane
  localparam int LANE_DEPTH = 4;

  logic gated_clk;

  logic [LANE_DEPTH-1:0]                 delay_valid;
  logic [LANE_DEPTH-1:0]                 delay_first;
  logic [LANE_DEPTH-1:0][LANES-1:0]      delay_mask;
  logic [LANE_DEPTH-1:0][9:0]            delay_center;

  logic                                  pack_valid;
  logic                                  center_seen;

  logic [LANES-1:0]                      survivors;
  logic [LANES-1:0][2:0]                 rank;
  logic [2:0]                            count;
  logic                                  seen_before;
  logic [LANES-1:0][95:0]                lane_entry;
  logic [LANES-1:0][95:0]                packed_entry;
  logic [LANES-1:0][94:0]                pack_fields;
  logic                                  pack_first_edge;

  // Stage clock
  nlf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Group delay line
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LANE_DEPTH-2:0], group_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_first <= {delay_first[LANE_DEPTH-2:0], group_first};
    delay_mask <= {delay_mask[LANE_DEPTH-2:0], group_mask};
    delay_center <= {delay_center[LANE_DEPTH-2:0], center_number};
  end

  // Survivor ranks in lane order
  assign survivors = lane_pass & delay_mask[LANE_DEPTH-1] & {LANES{delay_valid[LANE_DEPTH-1]}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int lower = 0; lower < LANES; lower++) begin
        if (lower < lane) begin
          rank[lane] = rank[lane] + 3'(survivors[lower]);
        end
      end
    end
    count = rank[LANES-1] + 3'(survivors[LANES-1]);
  end

  // First edge of a center
  assign seen_before = center_seen & ~delay_first[LANE_DEPTH-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = {lane_r2[lane], lane_delta[lane], 1'b0, lane_survivor_number[lane], delay_center[LANE_DEPTH-1]};
    end
  end

  // Compaction. Slot s takes the lane whose rank is s, and only lane s or
  // above can have that rank.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      packed_entry[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= slot && survivors[lane] && rank[lane] == 3'(slot)) begin
          packed_entry[slot] = packed_entry[slot] | lane_entry[lane];
        end
      end
    end
    packed_entry[0][20] = ~seen_before;
  end

  // Output register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
      pack_count <= '0;
      center_seen <= 1'b0;
    end else begin
      pack_valid <= delay_valid[LANE_DEPTH-1];
      pack_count <= COUNT_WIDTH'(count);
      if (delay_valid[LANE_DEPTH-1]) begin
        center_seen <= seen_before | (count != 0);
      end
    end
  end

  // Only slot 0 can carry the first-edge flag (bit 20), so the other
  // slots leave it out of their register
  for (genvar slot = 0; slot < LANES; slot++) begin : g_fields
    always_ff @(posedge gated_clk) begin
      pack_fields[slot] <= {packed_entry[slot][95:21], packed_entry[slot][19:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    pack_first_edge <= packed_entry[0][20];
  end

  assign pack_entry[0] = {pack_fields[0][94:20], pack_first_edge, pack_fields[0][19:0]};
  for (genvar slot = 1; slot < LANES; slot++) begin : g_entry
    assign pack_entry[slot] = {pack_fields[slot][94:20], 1'b0, pack_fields[slot][19:0]};
  end

  assign busy = |delay_valid | pack_valid;

endmodule
