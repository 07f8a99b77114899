// The walker visits every center of every non-empty home cell and issues one
// candidate group a cycle, first in the home cell from atom i + 1 and then in
// the 13 half-shell neighbors with their wrap and box shift. A group reads four
// consecutive atoms from the striped banks, and the read stage rotates them
// into lane order beside the center offset that the lanes subtract. While a
// cell runs, the prefetch fills a second register set with the next non-empty
// cell and its neighbors, and it keeps running during a stall.
module nlf_walker #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   stall,
  input  logic                   run_start,
  input  logic [5:0]             grid_nx,
  input  logic [5:0]             grid_ny,
  input  logic [5:0]             grid_nz,
  input  logic [15:0]            box_x,
  input  logic [15:0]            box_y,
  input  logic [15:0]            box_z,
  output logic                   bank_read_enable,
  output logic [3:0][7:0]        bank_read_address,
  input  logic [3:0][63:0]       bank_read_data,
  output logic                   cell_read_enable,
  output logic [7:0]             cell_read_address,
  input  logic [31:0]            cell_read_data,
  output logic                   group_valid,
  output logic                   group_first,
  output logic [LANES-1:0]       group_mask,
  output logic [9:0]             center_number,
  output logic [2:0][17:0]       center_offset,
  output logic [LANES-1:0][47:0] lane_position,
  output logic [LANES-1:0][9:0]  lane_number,
  output logic                   group_issued,
  output logic                   busy
);

  // Half-shell offsets by neighbor k, one bit per k
  localparam logic [12:0] STEP_PLUS_X = 13'h1249;
  localparam logic [12:0] STEP_MINUS_X = 13'h0492;
  localparam logic [12:0] STEP_PLUS_Y = 13'h1C0E;
  localparam logic [12:0] STEP_MINUS_Y = 13'h0070;
  localparam logic [12:0] STEP_PLUS_Z = 13'h1FF0;

  typedef enum logic [1:0] {
    PHASE_HOME,
    PHASE_NEIGHBOR,
    PHASE_READ
  } phase_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_SCAN,
    FETCH_CHECK,
    FETCH_NEIGHBORS,
    FETCH_LAST,
    FETCH_FULL,
    FETCH_DONE
  } fetch_t;

  // Lowest set bit
  function automatic logic [12:0] lowest(input logic [12:0] bits);
    return bits & (~bits + 13'd1);
  endfunction

  // Every bit at or below the one that is set
  function automatic logic [12:0] at_or_below(input logic [12:0] onehot);
    logic [12:0] mask;
    mask[12] = onehot[12];
    for (int k = 11; k >= 0; k--) begin
      mask[k] = mask[k+1] | onehot[k];
    end
    return mask;
  endfunction

  function automatic logic [9:0] pick_start(input logic [12:0] select, input logic [12:0][9:0] start);
    logic [9:0] value;
    value = '0;
    for (int k = 0; k < 13; k++) begin
      value = value | (start[k] & {10{select[k]}});
    end
    return value;
  endfunction

  function automatic logic [5:0] pick_count(input logic [12:0] select, input logic [12:0][5:0] count);
    logic [5:0] value;
    value = '0;
    for (int k = 0; k < 13; k++) begin
      value = value | (count[k] & {6{select[k]}});
    end
    return value;
  endfunction

  logic state_clk;
  logic read_clk;

  // Run constants
  logic [9:0]  plane;
  logic [9:0]  cells;
  logic [5:0]  row_up;
  logic [8:0]  row_down;
  logic [8:0]  wrap_x_up;
  logic [8:0]  wrap_x_down;
  logic [8:0]  wrap_y_up;
  logic [8:0]  wrap_y_down;
  logic [8:0]  wrap_z_up;
  logic [17:0] box_x_negated;
  logic [17:0] box_y_negated;
  logic [5:0]  last_x;
  logic [5:0]  last_y;
  logic [5:0]  last_z;

  // Prefetch
  fetch_t           fetch_state;
  logic [9:0]       fetch_cell;
  logic [5:0]       fetch_x;
  logic [5:0]       fetch_y;
  logic [5:0]       fetch_z;
  logic [3:0]       fetch_neighbor;
  logic [8:0]       neighbor_index;
  logic             response_valid;
  logic             response_home;
  logic [3:0]       response_neighbor;
  logic             response_half;
  logic [9:0]       response_start;
  logic [5:0]       response_count;
  logic             fetch_low_x;
  logic             fetch_high_x;
  logic             fetch_low_y;
  logic             fetch_high_y;
  logic             fetch_high_z;
  logic             fetch_last_cell;
  logic [3:0]       index_neighbor;
  logic [12:0]      index_select;
  logic [8:0]       delta_x;
  logic [8:0]       delta_y;
  logic [8:0]       delta_z;
  logic [8:0]       next_index;
  logic             take;

  // Next cell set
  logic [9:0]       next_home_start;
  logic [5:0]       next_home_count;
  logic [12:0][9:0] next_start;
  logic [12:0][5:0] next_count;
  logic [12:0]      next_present;

  // Current cell set
  logic [12:0][9:0] neighbor_start;
  logic [12:0][5:0] neighbor_count;
  logic [12:0]      neighbor_present;
  logic             at_low_x;
  logic             at_high_x;
  logic             at_low_y;
  logic             at_high_y;
  logic             at_high_z;

  // Cursor
  logic             cursor_active;
  phase_t           phase;
  logic [12:0]      neighbor_select;
  logic             first_group;
  logic [9:0]       home_partner;
  logic [5:0]       partners_left;
  logic [9:0]       atom;
  logic [5:0]       remaining;

  logic             cursor_valid;
  logic [9:0]       address_atom;
  logic [7:0]       address_row;
  logic [7:0]       address_row_next;
  logic [LANES-1:0] cursor_mask;
  logic [12:0]      later;
  logic [12:0]      later_select;
  logic [12:0]      first_select;
  logic [12:0]      next_first_select;
  logic [9:0]       home_partner_next;

  // Bank address stage
  logic             issue_valid;
  logic [1:0]       issue_rotation;
  logic [LANES-1:0] issue_mask;
  logic             issue_first;
  logic             issue_capture;
  logic [2:0]       issue_shift_positive;
  logic [1:0]       issue_shift_negative;
  logic [47:0]      issue_center_position;
  logic [9:0]       issue_center_number;

  // Read stage
  logic [3:0][57:0] rotated;
  logic [47:0]      next_center_position;
  logic [9:0]       next_center_number;
  logic [2:0][17:0] shift;

  // Stage clocks
  nlf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  nlf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Run constants. They settle three cycles after a parameter write, long
  // before the start that follows it through the register port.
  always_ff @(posedge clk) begin
    plane <= 10'(grid_nx * grid_ny);
    cells <= 10'(plane * grid_nz);
    row_up <= grid_nx;
    row_down <= -9'(grid_nx);
    wrap_x_up <= 9'd1 - 9'(grid_nx);
    wrap_x_down <= 9'(grid_nx) - 9'd1;
    wrap_y_up <= 9'(grid_nx) - plane[8:0];
    wrap_y_down <= plane[8:0] - 9'(grid_nx);
    wrap_z_up <= plane[8:0] - cells[8:0];
    box_x_negated <= -{2'b00, box_x};
    box_y_negated <= -{2'b00, box_y};
    last_x <= grid_nx - 6'd1;
    last_y <= grid_ny - 6'd1;
    last_z <= grid_nz - 6'd1;
  end

  // Prefetch cell position
  assign fetch_low_x = fetch_x == 0;
  assign fetch_high_x = fetch_x == last_x;
  assign fetch_low_y = fetch_y == 0;
  assign fetch_high_y = fetch_y == last_y;
  assign fetch_high_z = fetch_z == last_z;
  assign fetch_last_cell = fetch_cell + 10'd1 == cells;

  // Neighbor cell index with wrap, formed one cycle before its read. A grid
  // has at most 512 cells, so the sum is taken modulo 512.
  assign index_neighbor = (fetch_state == FETCH_NEIGHBORS) ? fetch_neighbor + 4'd1 : 4'd0;
  assign index_select = 13'd1 << index_neighbor;

  always_comb begin
    if (|(index_select & STEP_PLUS_X)) begin
      delta_x = fetch_high_x ? wrap_x_up : 9'd1;
    end else if (|(index_select & STEP_MINUS_X)) begin
      delta_x = fetch_low_x ? wrap_x_down : 9'h1FF;
    end else begin
      delta_x = '0;
    end

    if (|(index_select & STEP_PLUS_Y)) begin
      delta_y = fetch_high_y ? wrap_y_up : 9'(row_up);
    end else if (|(index_select & STEP_MINUS_Y)) begin
      delta_y = fetch_low_y ? wrap_y_down : row_down;
    end else begin
      delta_y = '0;
    end

    if (|(index_select & STEP_PLUS_Z)) begin
      delta_z = fetch_high_z ? wrap_z_up : plane[8:0];
    end else begin
      delta_z = '0;
    end

    next_index = fetch_cell[8:0] + delta_x + delta_y + delta_z;
  end

  // Cell table read
  assign cell_read_enable = (fetch_state == FETCH_SCAN) | (fetch_state == FETCH_NEIGHBORS);
  assign cell_read_address = (fetch_state == FETCH_SCAN) ? fetch_cell[8:1] : neighbor_index[8:1];

  assign response_start = response_half ? cell_read_data[25:16] : cell_read_data[9:0];
  assign response_count = response_half ? cell_read_data[31:26] : cell_read_data[15:10];

  // The walker takes the set with the masked read of the next center
  assign take = ~stall & cursor_active & (phase == PHASE_READ) & (fetch_state == FETCH_FULL);

  // Prefetch sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state <= FETCH_IDLE;
      response_valid <= 1'b0;
    end else begin
      response_valid <= cell_read_enable;
      response_home <= fetch_state == FETCH_SCAN;
      response_neighbor <= fetch_neighbor;
      response_half <= (fetch_state == FETCH_SCAN) ? fetch_cell[0] : neighbor_index[0];
      neighbor_index <= next_index;

      case (fetch_state)
        FETCH_SCAN: begin
          fetch_state <= FETCH_CHECK;
        end
        FETCH_CHECK: begin
          fetch_neighbor <= '0;
          if (response_count != 0) begin
            fetch_state <= FETCH_NEIGHBORS;
          end else if (fetch_last_cell) begin
            fetch_state <= FETCH_DONE;
          end else begin
            fetch_state <= FETCH_SCAN;
          end
        end
        FETCH_NEIGHBORS: begin
          fetch_neighbor <= fetch_neighbor + 4'd1;
          if (fetch_neighbor == 4'd12) begin
            fetch_state <= FETCH_LAST;
          end
        end
        FETCH_LAST: begin
          fetch_state <= FETCH_FULL;
        end
        FETCH_FULL: begin
          if (take) begin
            if (fetch_last_cell) begin
              fetch_state <= FETCH_DONE;
            end else begin
              fetch_state <= FETCH_SCAN;
            end
          end
        end
        default: begin
        end
      endcase

      if (run_start) begin
        fetch_state <= FETCH_SCAN;
      end
    end
  end

  // Scan position, one cell at a time in index order
  always_ff @(posedge clk) begin
    if (run_start) begin
      fetch_cell <= '0;
      fetch_x <= '0;
      fetch_y <= '0;
      fetch_z <= '0;
    end else if ((fetch_state == FETCH_CHECK && response_count == 0) || take) begin
      fetch_cell <= fetch_cell + 10'd1;
      if (fetch_high_x) begin
        fetch_x <= '0;
        if (fetch_high_y) begin
          fetch_y <= '0;
          fetch_z <= fetch_z + 6'd1;
        end else begin
          fetch_y <= fetch_y + 6'd1;
        end
      end else begin
        fetch_x <= fetch_x + 6'd1;
      end
    end
  end

  // Next cell set
  always_ff @(posedge clk) begin
    if (response_valid) begin
      if (response_home) begin
        next_home_start <= response_start;
        next_home_count <= response_count;
      end else begin
        next_start[response_neighbor] <= response_start;
        next_count[response_neighbor] <= response_count;
        next_present[response_neighbor] <= response_count != 0;
      end
    end
  end

  // Cursor decode
  assign cursor_valid = cursor_active & ((phase != PHASE_READ) | (fetch_state == FETCH_FULL));
  assign address_atom = (phase == PHASE_READ) ? next_home_start : atom;
  assign later = neighbor_present & ~at_or_below(neighbor_select);
  assign later_select = lowest(later);
  assign first_select = lowest(neighbor_present);
  assign next_first_select = lowest(next_present);
  assign home_partner_next = home_partner + 10'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cursor_mask[lane] = (phase != PHASE_READ) && (remaining > 6'(lane));
    end
  end

  // Bank addresses. Atom k is in bank k mod 4, so the banks below the first
  // atom's bank read the next row.
  assign address_row = address_atom[9:2];
  assign address_row_next = address_atom[9:2] + 8'd1;
  assign bank_read_enable = cursor_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_address[bank] = (2'(bank) < address_atom[1:0]) ? address_row_next : address_row;
    end
  end

  // Cursor step, one group a cycle
  always_ff @(posedge state_clk) begin
    if (reset) begin
      cursor_active <= 1'b0;
    end else if (run_start) begin
      cursor_active <= 1'b1;
      phase <= PHASE_READ;
      neighbor_select <= '0;
      first_group <= 1'b0;
    end else if (cursor_valid) begin
      if (phase != PHASE_READ && remaining > 6'(LANES)) begin
        atom <= atom + 10'(LANES);
        remaining <= remaining - 6'(LANES);
        first_group <= 1'b0;
      end else if (phase != PHASE_READ && later != 0) begin
        phase <= PHASE_NEIGHBOR;
        neighbor_select <= later_select;
        atom <= pick_start(later_select, neighbor_start);
        remaining <= pick_count(later_select, neighbor_count);
        first_group <= 1'b0;
      end else if (phase != PHASE_READ && partners_left != 0) begin
        first_group <= 1'b1;
        home_partner <= home_partner_next;
        partners_left <= partners_left - 6'd1;
        if (partners_left > 6'd1) begin
          phase <= PHASE_HOME;
          neighbor_select <= '0;
          atom <= home_partner_next;
          remaining <= partners_left - 6'd1;
        end else if (neighbor_present != 0) begin
          phase <= PHASE_NEIGHBOR;
          neighbor_select <= first_select;
          atom <= pick_start(first_select, neighbor_start);
          remaining <= pick_count(first_select, neighbor_count);
        end else begin
          phase <= PHASE_READ;
          neighbor_select <= '0;
        end
      end else if (phase != PHASE_READ) begin
        phase <= PHASE_READ;
        neighbor_select <= '0;
        first_group <= 1'b0;
      end else begin
        first_group <= 1'b1;
        home_partner <= next_home_start + 10'd1;
        partners_left <= next_home_count - 6'd1;
        if (next_home_count > 6'd1) begin
          phase <= PHASE_HOME;
          neighbor_select <= '0;
          atom <= next_home_start + 10'd1;
          remaining <= next_home_count - 6'd1;
        end else if (next_present != 0) begin
          phase <= PHASE_NEIGHBOR;
          neighbor_select <= next_first_select;
          atom <= pick_start(next_first_select, next_start);
          remaining <= pick_count(next_first_select, next_count);
        end else begin
          phase <= PHASE_READ;
          neighbor_select <= '0;
        end
      end
    end else if (phase == PHASE_READ && fetch_state == FETCH_DONE) begin
      cursor_active <= 1'b0;
    end
  end

  // Current cell set, copied at the masked read
  always_ff @(posedge state_clk) begin
    if (cursor_valid && phase == PHASE_READ) begin
      neighbor_start <= next_start;
      neighbor_count <= next_count;
      neighbor_present <= next_present;
      at_low_x <= fetch_low_x;
      at_high_x <= fetch_high_x;
      at_low_y <= fetch_low_y;
      at_high_y <= fetch_high_y;
      at_high_z <= fetch_high_z;
    end
  end

  // Bank address stage
  always_ff @(posedge state_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= cursor_valid;
    end
  end

  always_ff @(posedge state_clk) begin
    issue_rotation <= address_atom[1:0];
    issue_mask <= cursor_mask;
    issue_first <= first_group;
    issue_capture <= (phase == PHASE_READ) | ((phase == PHASE_HOME) & first_group);
    issue_shift_positive[0] <= |(neighbor_select & STEP_PLUS_X) & at_high_x;
    issue_shift_positive[1] <= |(neighbor_select & STEP_PLUS_Y) & at_high_y;
    issue_shift_positive[2] <= |(neighbor_select & STEP_PLUS_Z) & at_high_z;
    issue_shift_negative[0] <= |(neighbor_select & STEP_MINUS_X) & at_low_x;
    issue_shift_negative[1] <= |(neighbor_select & STEP_MINUS_Y) & at_low_y;
  end

  // Issued groups, counted as the banks take them
  always_ff @(posedge clk) begin
    if (reset) begin
      group_issued <= 1'b0;
    end else begin
      group_issued <= ~stall & cursor_valid & (phase != PHASE_READ);
    end
  end

  // Read data into lane order
  for (genvar lane = 0; lane < 4; lane++) begin : g_rotate
    logic [1:0] bank;

    assign bank = issue_rotation + 2'(lane);

    always_comb begin
      case (bank)
        2'd0: rotated[lane] = bank_read_data[0][57:0];
        2'd1: rotated[lane] = bank_read_data[1][57:0];
        2'd2: rotated[lane] = bank_read_data[2][57:0];
        default: rotated[lane] = bank_read_data[3][57:0];
      endcase
    end
  end

  // Read stage
  always_ff @(posedge read_clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    group_first <= issue_first;
    group_mask <= issue_mask;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge read_clk) begin
      lane_position[lane] <= rotated[lane][47:0];
      lane_number[lane] <= rotated[lane][57:48];
    end
  end

  // Next center, captured from lane 0 of its read
  always_ff @(posedge read_clk) begin
    if (issue_valid && issue_capture) begin
      next_center_position <= rotated[0][47:0];
      next_center_number <= rotated[0][57:48];
    end
  end

  // Center of the group at the bank address stage. A center's capturing read
  // always precedes its first group, and when it is the group just ahead its
  // data is taken straight from the banks.
  always_ff @(posedge state_clk) begin
    if (cursor_valid && first_group) begin
      if (issue_valid && issue_capture) begin
        issue_center_position <= rotated[0][47:0];
        issue_center_number <= rotated[0][57:48];
      end else begin
        issue_center_position <= next_center_position;
        issue_center_number <= next_center_number;
      end
    end
  end

  // Box shift of the group. The half shell never steps down in z.
  always_comb begin
    if (issue_shift_positive[0]) begin
      shift[0] = {2'b00, box_x};
    end else if (issue_shift_negative[0]) begin
      shift[0] = box_x_negated;
    end else begin
      shift[0] = '0;
    end

    if (issue_shift_positive[1]) begin
      shift[1] = {2'b00, box_y};
    end else if (issue_shift_negative[1]) begin
      shift[1] = box_y_negated;
    end else begin
      shift[1] = '0;
    end

    shift[2] = issue_shift_positive[2] ? {2'b00, box_z} : 18'd0;
  end

  // Center offset s - x_i, formed once a group for every lane
  always_ff @(posedge read_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      center_offset[axis] <= shift[axis] - {2'b00, issue_center_position[16*axis +: 16]};
    end
    center_number <= issue_center_number;
  end

  assign busy = cursor_active | issue_valid | group_valid;

endmodule
