// Load port into the position banks, cell table and interpolation table
//
// Beats are taken into flops at the west pins and written one cycle later to
// the memory and address that LOAD_TARGET holds, after which the address
// advances and wraps at the top of that memory. Interpolation rows are
// assembled from four beats and written in one cycle after the fourth.
module nlf_load_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,
  input  logic         scan_en,

  input  logic         load_i_valid,
  input  logic [63:0]  load_i_data,
  output logic         load_o_ready,

  input  logic         run_active_next,
  input  logic         load_config_write,
  input  logic [1:0]   load_config_target,
  input  logic [9:0]   load_config_address,
  output logic [1:0]   load_target,
  output logic [9:0]   load_address,
  output logic         load_busy,

  output logic [3:0]   bank_write_enable,
  output logic [7:0]   bank_write_address,
  output logic [63:0]  bank_write_data,
  output logic         cell_write_enable,
  output logic [7:0]   cell_write_address,
  output logic [31:0]  cell_write_data,
  output logic         table_write_enable,
  output logic [5:0]   table_write_address,
  output logic [255:0] table_write_data
);

  localparam logic [1:0] TARGET_BANKS = 2'd0;
  localparam logic [1:0] TARGET_CELLS = 2'd1;
  localparam logic [1:0] TARGET_TABLE = 2'd2;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [9:0]  address_mask;
  logic [9:0]  config_mask;
  logic [1:0]  table_beat;
  logic        table_row_done;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic [3:0]  quarter_load;
  logic [3:0]  quarter_clk;

  // Pin registers. ready_reset rises one edge before reset and falls one
  // edge before it, so load_o_ready is 0 at every edge at which the logic
  // behind it is in reset.
  always_ff @(posedge clk) begin
    if (reset | ready_reset) begin
      load_o_ready <= 1'b0;
    end else begin
      load_o_ready <= ~run_active_next;
    end
  end

  // The beat and its write have no reset: a beat transferred before
  // load_o_ready fell is written, in the first cycles of a reset too, and
  // both are 0 two edges after load_o_ready is.
  always_ff @(posedge clk) begin
    beat_valid <= load_i_valid & load_o_ready;
  end

  always_ff @(posedge clk) begin
    beat_data <= load_i_data;
  end

  // A beat may still arrive in the cycle before run_active rises, so the port
  // counts as busy while it is ready and until that beat is written.
  assign load_busy = load_o_ready | beat_valid | (|bank_write_enable) | cell_write_enable | table_write_enable;

  // Address width of each memory
  always_comb begin
    case (load_target)
      TARGET_CELLS: address_mask = 10'h0FF;
      TARGET_TABLE: address_mask = 10'h03F;
      default:      address_mask = 10'h3FF;
    endcase
  end

  always_comb begin
    case (load_config_target)
      TARGET_CELLS: config_mask = 10'h0FF;
      TARGET_TABLE: config_mask = 10'h03F;
      default:      config_mask = 10'h3FF;
    endcase
  end

  assign table_row_done = (load_target == TARGET_TABLE) & (table_beat == 2'd3);

  // Target and next address. A LOAD_TARGET write that meets a beat lets the
  // beat use the old target and then holds the written value.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_target <= TARGET_BANKS;
      load_address <= '0;
      table_beat <= '0;
    end else if (load_config_write) begin
      load_target <= load_config_target;
      load_address <= load_config_address & config_mask;
      table_beat <= '0;
    end else if (beat_valid) begin
      if (load_target == TARGET_TABLE) begin
        table_beat <= table_beat + 2'd1;
      end
      if ((load_target != TARGET_TABLE) | table_row_done) begin
        load_address <= (load_address + 10'd1) & address_mask;
      end
    end
  end

  // Bank and cell table writes
  always_ff @(posedge clk) begin
    bank_write_enable[0] <= beat_valid & (load_target == TARGET_BANKS) & (load_address[1:0] == 2'd0);
    bank_write_enable[1] <= beat_valid & (load_target == TARGET_BANKS) & (load_address[1:0] == 2'd1);
    bank_write_enable[2] <= beat_valid & (load_target == TARGET_BANKS) & (load_address[1:0] == 2'd2);
    bank_write_enable[3] <= beat_valid & (load_target == TARGET_BANKS) & (load_address[1:0] == 2'd3);
    cell_write_enable <= beat_valid & (load_target == TARGET_CELLS);
    table_write_enable <= beat_valid & table_row_done;
  end

  always_ff @(posedge clk) begin
    write_address <= load_address;
    write_data <= beat_data;
  end

  assign bank_write_address = write_address[9:2];
  assign bank_write_data = write_data;
  assign cell_write_address = write_address[7:0];
  assign cell_write_data = write_data[31:0];
  assign table_write_address = write_address[5:0];

  // Row assembly, one gated quarter per beat
  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic [63:0] row_quarter;

      assign quarter_load[quarter] = beat_valid & (load_target == TARGET_TABLE) & (table_beat == quarter);

      nlf_clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (quarter_load[quarter]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk[quarter])
      );

      always_ff @(posedge quarter_clk[quarter]) begin
        row_quarter <= beat_data;
      end

      assign table_write_data[64*quarter +: 64] = row_quarter;
    end
  endgenerate

endmodule
