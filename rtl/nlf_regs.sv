// Register map, start checks, run control and counters
//
// Parameter registers take writes only while no run is active. A start is
// checked one cycle after its write against refusal causes that are kept up
// to date from the parameters. An accepted start raises run_active at once,
// issues run_start when the load port has written its last beat, and the run
// ends when the walker side and the basis side have both gone idle.
module nlf_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic [5:0]  grid_nx,
  output logic [5:0]  grid_ny,
  output logic [5:0]  grid_nz,
  output logic [15:0] box_x,
  output logic [15:0] box_y,
  output logic [15:0] box_z,
  output logic [27:0] cutoff_sq,
  output logic [4:0]  seg_shift,
  output logic        run_start,
  output logic        run_active_next,

  input  logic        loop_busy,
  input  logic        basis_busy,
  input  logic        load_busy,
  input  logic        group_issued,
  input  logic        edge_sent,

  output logic        load_config_write,
  output logic [1:0]  load_config_target,
  output logic [9:0]  load_config_address,
  input  logic [1:0]  load_target,
  input  logic [9:0]  load_address
);

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_GRID        = 8'h03;
  localparam logic [7:0] ADDRESS_ATOMS       = 8'h04;
  localparam logic [7:0] ADDRESS_BOX_X       = 8'h05;
  localparam logic [7:0] ADDRESS_BOX_Y       = 8'h06;
  localparam logic [7:0] ADDRESS_BOX_Z       = 8'h07;
  localparam logic [7:0] ADDRESS_CUTOFF_SQ   = 8'h08;
  localparam logic [7:0] ADDRESS_SEG_SHIFT   = 8'h09;
  localparam logic [7:0] ADDRESS_LOAD_TARGET = 8'h0A;
  localparam logic [7:0] ADDRESS_ISSUED      = 8'h0B;
  localparam logic [7:0] ADDRESS_ACTIVE      = 8'h0C;
  localparam logic [7:0] ADDRESS_EDGES       = 8'h0D;

  localparam logic [31:0] BLOCK_ID = 32'h4E4C_4601;

  logic        parameter_write;
  logic        load_target_write;
  logic        grid_write;
  logic        atoms_write;
  logic        box_x_write;
  logic        box_y_write;
  logic        box_z_write;
  logic        cutoff_write;
  logic        seg_shift_write;
  logic        grid_clk;
  logic        atoms_clk;
  logic        box_x_clk;
  logic        box_y_clk;
  logic        box_z_clk;
  logic        cutoff_clk;
  logic        seg_shift_clk;
  logic [10:0] atoms;
  logic [31:0] cutoff_full;

  logic [11:0] grid_nx_ny;
  logic        grid_too_small;
  logic        atoms_too_many;
  logic        cutoff_too_large;
  logic        seg_shift_bad;
  logic [4:0]  causes;
  logic        start_request;

  logic        run_active;
  logic        running;
  logic        run_start_delayed;
  logic        load_busy_q;
  logic        loop_busy_q;
  logic        basis_busy_q;
  logic        run_accept;
  logic        run_launch;
  logic        run_end;

  logic        done;
  logic        refused;
  logic [4:0]  refusal_causes;

  logic        issued_q;
  logic        edge_sent_q;
  logic        counters_clear;
  logic        issue_seen;
  logic [31:0] issued_count;
  logic [31:0] active_count;
  logic [31:0] edge_count;
  logic [31:0] span;
  logic [31:0] span_next;

  // Write strobes
  assign parameter_write = access_valid & access_write & ~run_active;
  assign grid_write = parameter_write & (access_addr == ADDRESS_GRID);
  assign atoms_write = parameter_write & (access_addr == ADDRESS_ATOMS);
  assign box_x_write = parameter_write & (access_addr == ADDRESS_BOX_X);
  assign load_target_write = parameter_write & (access_addr == ADDRESS_LOAD_TARGET);
  assign box_y_write = parameter_write & (access_addr == ADDRESS_BOX_Y);
  assign box_z_write = parameter_write & (access_addr == ADDRESS_BOX_Z);
  assign cutoff_write = parameter_write & (access_addr == ADDRESS_CUTOFF_SQ);
  assign seg_shift_write = parameter_write & (access_addr == ADDRESS_SEG_SHIFT);

  // Parameter registers
  nlf_clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (grid_write | reset),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (reset) begin
      grid_nx <= '0;
      grid_ny <= '0;
      grid_nz <= '0;
    end else begin
      grid_nx <= access_wdata[5:0];
      grid_ny <= access_wdata[13:8];
      grid_nz <= access_wdata[21:16];
    end
  end

  nlf_clock_gate u_atoms_gate (
    .clk         (clk),
    .enable      (atoms_write | reset),
    .test_enable (scan_en),
    .gated_clk   (atoms_clk)
  );

  always_ff @(posedge atoms_clk) begin
    if (reset) begin
      atoms <= '0;
    end else begin
      atoms <= access_wdata[10:0];
    end
  end

  nlf_clock_gate u_box_x_gate (
    .clk         (clk),
    .enable      (box_x_write | reset),
    .test_enable (scan_en),
    .gated_clk   (box_x_clk)
  );

  always_ff @(posedge box_x_clk) begin
    if (reset) begin
      box_x <= '0;
    end else begin
      box_x <= access_wdata[15:0];
    end
  end

  nlf_clock_gate u_box_y_gate (
    .clk         (clk),
    .enable      (box_y_write | reset),
    .test_enable (scan_en),
    .gated_clk   (box_y_clk)
  );

  always_ff @(posedge box_y_clk) begin
    if (reset) begin
      box_y <= '0;
    end else begin
      box_y <= access_wdata[15:0];
    end
  end

  nlf_clock_gate u_box_z_gate (
    .clk         (clk),
    .enable      (box_z_write | reset),
    .test_enable (scan_en),
    .gated_clk   (box_z_clk)
  );

  always_ff @(posedge box_z_clk) begin
    if (reset) begin
      box_z <= '0;
    end else begin
      box_z <= access_wdata[15:0];
    end
  end

  nlf_clock_gate u_cutoff_gate (
    .clk         (clk),
    .enable      (cutoff_write | reset),
    .test_enable (scan_en),
    .gated_clk   (cutoff_clk)
  );

  always_ff @(posedge cutoff_clk) begin
    if (reset) begin
      cutoff_full <= '0;
    end else begin
      cutoff_full <= access_wdata;
    end
  end

  assign cutoff_sq = cutoff_full[27:0];

  nlf_clock_gate u_seg_shift_gate (
    .clk         (clk),
    .enable      (seg_shift_write | reset),
    .test_enable (scan_en),
    .gated_clk   (seg_shift_clk)
  );

  always_ff @(posedge seg_shift_clk) begin
    if (reset) begin
      seg_shift <= '0;
    end else begin
      seg_shift <= access_wdata[4:0];
    end
  end

  // Load target, passed on a cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      load_config_write <= 1'b0;
    end else begin
      load_config_write <= load_target_write;
    end
  end

  // Sampled only in the cycle of the write, so the held write data crosses
  // under the synchronized request
  always_ff @(posedge clk) begin
    if (load_target_write) begin
      load_config_target <= access_wdata[1:0];
      load_config_address <= access_wdata[25:16];
    end
  end

  // Refusal causes, two stages behind the parameters. Two register accesses
  // are always several reg_clk cycles apart, so a start never meets causes
  // older than the last parameter write.
  always_ff @(posedge clk) begin
    grid_nx_ny <= grid_nx * grid_ny;
    grid_too_small <= (grid_nx < 6'd3) | (grid_ny < 6'd3) | (grid_nz < 6'd3);
    atoms_too_many <= atoms > 11'd1024;
    cutoff_too_large <= cutoff_full[31:28] != 4'd0;
    seg_shift_bad <= (seg_shift < 5'd16) | (seg_shift > 5'd22) | ((cutoff_full >> (seg_shift + 6'd6)) != 32'd0);
  end

  always_ff @(posedge clk) begin
    causes[0] <= grid_too_small;
    causes[1] <= grid_nx_ny * grid_nz > 18'd512;
    causes[2] <= atoms_too_many;
    causes[3] <= cutoff_too_large;
    causes[4] <= seg_shift_bad;
  end

  // Start request
  always_ff @(posedge clk) begin
    if (reset) begin
      start_request <= 1'b0;
    end else begin
      start_request <= access_valid & access_write & (access_addr == ADDRESS_CONTROL) & access_wdata[0] & ~run_active;
    end
  end

  // Busy inputs, registered next to this unit
  always_ff @(posedge clk) begin
    load_busy_q <= load_busy;
    loop_busy_q <= loop_busy;
    basis_busy_q <= basis_busy;
  end

  // Run control. The busy inputs are one cycle late here and loop_busy rises
  // the cycle after run_start, so the end is not looked for until two cycles
  // after run_start.
  assign run_accept = start_request & (causes == 5'd0);
  assign run_launch = run_active & ~running & ~load_busy_q;
  assign run_end = running & ~run_start & ~run_start_delayed & ~loop_busy_q & ~basis_busy_q;
  assign run_active_next = run_accept | (run_active & ~run_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_active <= 1'b0;
      running <= 1'b0;
      run_start <= 1'b0;
      run_start_delayed <= 1'b0;
    end else begin
      run_active <= run_active_next;
      run_start <= run_launch;
      run_start_delayed <= run_start;
      if (run_launch) begin
        running <= 1'b1;
      end else if (run_end) begin
        running <= 1'b0;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      refused <= 1'b0;
      refusal_causes <= '0;
    end else if (start_request) begin
      done <= 1'b0;
      refused <= causes != 5'd0;
      refusal_causes <= causes;
    end else if (run_end) begin
      done <= 1'b1;
    end
  end

  // Counters
  assign counters_clear = run_accept;
  assign span_next = issue_seen ? span + 32'd1 : 32'd1;

  always_ff @(posedge clk) begin
    issued_q <= group_issued;
    edge_sent_q <= edge_sent;
  end

  always_ff @(posedge clk) begin
    if (reset | counters_clear) begin
      issued_count <= '0;
      edge_count <= '0;
    end else begin
      if (issued_q) begin
        issued_count <= issued_count + 32'd1;
      end
      if (edge_sent_q) begin
        edge_count <= edge_count + 32'd1;
      end
    end
  end

  // ACTIVE follows the span from the first issued group to the latest one
  always_ff @(posedge clk) begin
    if (reset | counters_clear) begin
      issue_seen <= 1'b0;
      span <= '0;
      active_count <= '0;
    end else begin
      if (issued_q | (issue_seen & running)) begin
        span <= span_next;
      end
      if (issued_q) begin
        issue_seen <= 1'b1;
        active_count <= span_next;
      end
    end
  end

  // Read data
  always_comb begin
    case (access_addr)
      ADDRESS_ID:          access_rdata = BLOCK_ID;
      ADDRESS_STATUS:      access_rdata = {19'd0, refusal_causes, 5'd0, refused, done, run_active};
      ADDRESS_GRID:        access_rdata = {10'd0, grid_nz, 2'd0, grid_ny, 2'd0, grid_nx};
      ADDRESS_ATOMS:       access_rdata = {21'd0, atoms};
      ADDRESS_BOX_X:       access_rdata = {16'd0, box_x};
      ADDRESS_BOX_Y:       access_rdata = {16'd0, box_y};
      ADDRESS_BOX_Z:       access_rdata = {16'd0, box_z};
      ADDRESS_CUTOFF_SQ:   access_rdata = cutoff_full;
      ADDRESS_SEG_SHIFT:   access_rdata = {27'd0, seg_shift};
      ADDRESS_LOAD_TARGET: access_rdata = {6'd0, load_address, 14'd0, load_target};
      ADDRESS_ISSUED:      access_rdata = issued_count;
      ADDRESS_ACTIVE:      access_rdata = active_count;
      ADDRESS_EDGES:       access_rdata = edge_count;
      default:             access_rdata = 32'd0;
    endcase
  end

endmodule
