// Exshaw-NLF neighbor-list and edge-basis front end
module exshaw_nlf #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         load_i_valid,
  input  logic [63:0]  load_i_data,
  output logic         load_o_ready,

  output logic         edge_o_valid,
  output logic [244:0] edge_o_data,
  input  logic         edge_i_ready,

  input  logic         reg_i_req,
  input  logic         reg_i_write,
  input  logic [7:0]   reg_i_addr,
  input  logic [31:0]  reg_i_wdata,
  output logic         reg_o_ack,
  output logic [31:0]  reg_o_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_reset;
  logic core_reset_early;
  logic reg_reset;
  logic handshake_reset;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // Run parameters and control
  logic [5:0]  grid_nx;
  logic [5:0]  grid_ny;
  logic [5:0]  grid_nz;
  logic [15:0] box_x;
  logic [15:0] box_y;
  logic [15:0] box_z;
  logic [27:0] cutoff_sq;
  logic [4:0]  seg_shift;
  logic        run_start;
  logic        run_active_next;
  logic        loop_busy;
  logic        basis_busy;
  logic        load_busy;
  logic        group_issued;
  logic        edge_sent;

  // Load configuration
  logic        load_config_write;
  logic [1:0]  load_config_target;
  logic [9:0]  load_config_address;
  logic [1:0]  load_target;
  logic [9:0]  load_address;

  // Memory writes
  logic [3:0]   bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [63:0]  bank_write_data;
  logic         cell_write_enable;
  logic [7:0]   cell_write_address;
  logic [31:0]  cell_write_data;
  logic         table_write_enable;
  logic [5:0]   table_write_address;
  logic [255:0] table_write_data;

  // Memory reads
  logic                 bank_read_enable;
  logic [3:0][7:0]      bank_read_address;
  logic [3:0][63:0]     bank_read_data;
  logic                 bank_hold;
  logic                 cell_read_enable;
  logic [7:0]           cell_read_address;
  logic [31:0]          cell_read_data;
  logic                 table_read_enable;
  logic [5:0]           table_read_address;
  logic                 table_hold;
  logic [255:0]         table_read_data;

  // Candidate groups
  logic                         stall;
  logic                         group_valid;
  logic                         group_first;
  logic [LANES-1:0]             group_mask;
  logic [9:0]                   center_number;
  logic [2:0][17:0]             center_offset;
  logic [LANES-1:0][47:0]       lane_position;
  logic [LANES-1:0][9:0]        lane_number;
  logic [LANES-1:0]             lane_pass;
  logic [LANES-1:0][9:0]        lane_survivor_number;
  logic [LANES-1:0][44:0]       lane_delta;
  logic [LANES-1:0][29:0]       lane_r2;
  logic [$clog2(LANES + 1)-1:0] pack_count;
  logic [LANES-1:0][95:0]       pack_entry;
  logic                         walker_busy;
  logic                         packer_busy;
  logic                         fifo_busy;

  // Survivors and records
  logic         survivor_valid;
  logic [95:0]  survivor_entry;
  logic         survivor_read;
  logic         basis_stall;
  logic         record_valid;
  logic [244:0] record_data;
  logic         pipeline_busy;

  // Reset synchronizers
  // The core reset has one more stage, so that load_o_ready falls on
  // core_reset_early, one edge before the logic behind it enters reset.
  nlf_reset_sync #(.LATE(1'b1)) u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  nlf_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset       (reg_reset),
    .reset_early ()
  );

  nlf_reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .reset_n_in  (~reg_reset),
    .scan_mode   (scan_mode),
    .reset       (handshake_reset),
    .reset_early ()
  );

  // Register port and register file
  nlf_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_reset       (reg_reset),
    .clk             (clk),
    .handshake_reset (handshake_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .reg_i_req       (reg_i_req),
    .reg_i_write     (reg_i_write),
    .reg_i_addr      (reg_i_addr),
    .reg_i_wdata     (reg_i_wdata),
    .reg_o_ack       (reg_o_ack),
    .reg_o_rdata     (reg_o_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata)
  );

  nlf_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .grid_nx             (grid_nx),
    .grid_ny             (grid_ny),
    .grid_nz             (grid_nz),
    .box_x               (box_x),
    .box_y               (box_y),
    .box_z               (box_z),
    .cutoff_sq           (cutoff_sq),
    .seg_shift           (seg_shift),
    .run_start           (run_start),
    .run_active_next     (run_active_next),
    .loop_busy           (loop_busy),
    .basis_busy          (basis_busy),
    .load_busy           (load_busy),
    .group_issued        (group_issued),
    .edge_sent           (edge_sent),
    .load_config_write   (load_config_write),
    .load_config_target  (load_config_target),
    .load_config_address (load_config_address),
    .load_target         (load_target),
    .load_address        (load_address)
  );

  // Load port
  nlf_load_port u_load_port (
    .clk                 (clk),
    .reset               (core_reset),
    .ready_reset         (core_reset_early),
    .scan_en             (scan_en),
    .load_i_valid        (load_i_valid),
    .load_i_data         (load_i_data),
    .load_o_ready        (load_o_ready),
    .run_active_next     (run_active_next),
    .load_config_write   (load_config_write),
    .load_config_target  (load_config_target),
    .load_config_address (load_config_address),
    .load_target         (load_target),
    .load_address        (load_address),
    .load_busy           (load_busy),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .cell_write_enable   (cell_write_enable),
    .cell_write_address  (cell_write_address),
    .cell_write_data     (cell_write_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data)
  );

  // Memories
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank
      nlf_sram #(
        .WORDS (256),
        .BITS  (64)
      ) u_bank (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address[bank]),
        .hold          (bank_hold),
        .write_enable  (bank_write_enable[bank]),
        .write_address (bank_write_address),
        .write_data    (bank_write_data),
        .read_data     (bank_read_data[bank])
      );
    end
  endgenerate

  // The cell-table prefetch runs on through a stall, so it never holds
  nlf_sram #(
    .WORDS (256),
    .BITS  (32)
  ) u_cell_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (cell_read_enable),
    .read_address  (cell_read_address),
    .hold          (1'b0),
    .write_enable  (cell_write_enable),
    .write_address (cell_write_address),
    .write_data    (cell_write_data),
    .read_data     (cell_read_data)
  );

  nlf_sram #(
    .WORDS (64),
    .BITS  (256)
  ) u_interp_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .hold          (table_hold),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .read_data     (table_read_data)
  );

  // Cell walker
  nlf_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stall             (stall),
    .run_start         (run_start),
    .grid_nx           (grid_nx),
    .grid_ny           (grid_ny),
    .grid_nz           (grid_nz),
    .box_x             (box_x),
    .box_y             (box_y),
    .box_z             (box_z),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .cell_read_enable  (cell_read_enable),
    .cell_read_address (cell_read_address),
    .cell_read_data    (cell_read_data),
    .group_valid       (group_valid),
    .group_first       (group_first),
    .group_mask        (group_mask),
    .center_number     (center_number),
    .center_offset     (center_offset),
    .lane_position     (lane_position),
    .lane_number       (lane_number),
    .group_issued      (group_issued),
    .busy              (walker_busy)
  );

  // Candidate lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      nlf_lane u_lane (
        .clk                  (clk),
        .scan_en              (scan_en),
        .stall                (stall),
        .cutoff_sq            (cutoff_sq),
        .lane_position        (lane_position[lane]),
        .lane_number          (lane_number[lane]),
        .center_offset        (center_offset),
        .lane_pass            (lane_pass[lane]),
        .lane_survivor_number (lane_survivor_number[lane]),
        .lane_delta           (lane_delta[lane]),
        .lane_r2              (lane_r2[lane])
      );
    end
  endgenerate

  // Packer and survivor FIFO
  nlf_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .stall                (stall),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_mask           (group_mask),
    .center_number        (center_number),
    .lane_pass            (lane_pass),
    .lane_survivor_number (lane_survivor_number),
    .lane_delta           (lane_delta),
    .lane_r2              (lane_r2),
    .pack_count           (pack_count),
    .pack_entry           (pack_entry),
    .busy                 (packer_busy)
  );

  nlf_survivor_fifo #(
    .LANES (LANES)
  ) u_fifo (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .pack_count     (pack_count),
    .pack_entry     (pack_entry),
    .survivor_read  (survivor_read),
    .survivor_valid (survivor_valid),
    .survivor_entry (survivor_entry),
    .stall          (stall),
    .bank_hold      (bank_hold),
    .busy           (fifo_busy)
  );

  assign loop_busy = walker_busy | packer_busy | fifo_busy;

  // Basis unit and edge output
  nlf_basis u_basis (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .seg_shift          (seg_shift),
    .survivor_valid     (survivor_valid),
    .survivor_entry     (survivor_entry),
    .survivor_read      (survivor_read),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_hold         (table_hold),
    .table_read_data    (table_read_data),
    .basis_stall        (basis_stall),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .pipeline_busy      (pipeline_busy)
  );

  nlf_edge_out u_edge_out (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .pipeline_busy  (pipeline_busy),
    .basis_stall    (basis_stall),
    .basis_busy     (basis_busy),
    .edge_sent      (edge_sent),
    .edge_o_valid   (edge_o_valid),
    .edge_o_data    (edge_o_data),
    .edge_i_ready   (edge_i_ready)
  );

  // Chains are stitched in implementation
  assign scan_out = '0;

endmodule
