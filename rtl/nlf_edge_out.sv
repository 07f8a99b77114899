// Edge port output register and skid buffer
//
// The output register sits at the east pins and a two-entry skid buffer
// behind it catches the records that the basis pipeline sends before its
// registered stall takes effect. edge_i_ready goes straight to the output
// register's clock gate and to the skid pointers, so a record leaves exactly
// at an edge where edge_o_valid and edge_i_ready are both high.
module nlf_edge_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [244:0] record_data,
  input  logic         pipeline_busy,
  output logic         basis_stall,
  output logic         basis_busy,
  output logic         edge_sent,

  output logic         edge_o_valid,
  output logic [244:0] edge_o_data,
  input  logic         edge_i_ready
);

  logic [1:0]        skid_count;
  logic              read_pointer;
  logic              write_pointer;
  logic              skid_empty;
  logic              push;
  logic              output_free;
  logic              output_load;
  logic              bypass;
  logic              skid_write;
  logic              skid_read;

  assign push = record_valid & ~basis_stall;
  assign skid_empty = (skid_count == 2'd0);
  assign output_free = edge_i_ready | ~edge_o_valid;
  assign output_load = output_free & (push | ~skid_empty);
  assign bypass = push & skid_empty & output_free;
  assign skid_write = push & ~bypass;
  assign skid_read = output_free & ~skid_empty;
  assign basis_busy = pipeline_busy | edge_o_valid;

  // Skid entries
  //
  // Every record taken from the basis unit is written at the write pointer,
  // also when it goes straight on to the output register, so that these
  // enables never wait for edge_i_ready. The pointer moves only when the
  // record stays.
  logic [1:0] skid_load;

  assign skid_load[0] = push & ~write_pointer;
  assign skid_load[1] = push & write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         skid_clock;
    logic [244:0] data;

    nlf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      data <= record_data;
    end
  end

  // Output register
  logic output_clock;

  nlf_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_empty) begin
      edge_o_data <= record_data;
    end else if (read_pointer) begin
      edge_o_data <= g_skid[1].data;
    end else begin
      edge_o_data <= g_skid[0].data;
    end
  end

  // Occupancy and stall
  //
  // The stall rises for the cycle in which the output register and both
  // skid entries are full, so the basis unit never sends a fourth record.
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_o_valid <= 1'b0;
      skid_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      basis_stall <= 1'b0;
      edge_sent <= 1'b0;
    end else begin
      edge_o_valid <= (edge_o_valid & ~edge_i_ready) | push | ~skid_empty;
      skid_count <= skid_count + 2'(skid_write) - 2'(skid_read);
      if (skid_write) begin
        write_pointer <= ~write_pointer;
      end
      if (skid_read) begin
        read_pointer <= ~read_pointer;
      end
      basis_stall <= ~edge_i_ready & ((skid_count == 2'd2) | ((skid_count == 2'd1) & push));
      edge_sent <= edge_o_valid & edge_i_ready;
    end
  end

endmodule
