// The survivor FIFO holds 16 entries, takes up to LANES a cycle from the
// packer and gives one a cycle to the basis unit. It owns the stall of the
// candidate loop, which is set for the next cycle when the next occupancy
// leaves no room for a full group, so an unstalled cycle can always write the
// packer register whole. The bank hold register is a copy of the stall for
// the bank channel, computed from the same occupancy.
module nlf_survivor_fifo #(
  parameter int LANES = 4,
  parameter int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [COUNT_WIDTH-1:0] pack_count,
  input  logic [LANES-1:0][95:0] pack_entry,
  input  logic                   survivor_read,
  output logic                   survivor_valid,
  output logic [95:0]            survivor_entry,
  output logic                   stall,
  output logic                   bank_hold,
  output logic                   busy
);

  localparam int DEPTH = 16;
  localparam int LIMIT = DEPTH - LANES;

  logic [3:0]              write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [4:0]              occupancy;
  logic [4:0]              next_occupancy;
  logic [2:0]              written;
  logic                    stall_next;
  logic [95:0]             head;

  logic [3:0][95:0]        column_data;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][95:0]  storage;

  // Occupancy and stall
  assign written = stall ? 3'd0 : 3'(pack_count);
  assign next_occupancy = occupancy + 5'(written) - 5'(survivor_read);
  assign stall_next = next_occupancy > 5'(LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      survivor_valid <= 1'b0;
    end else begin
      occupancy <= next_occupancy;
      write_pointer <= write_pointer + 4'(written);
      if (survivor_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      survivor_valid <= next_occupancy != 0;
    end
  end

  // The stall register and its copy for the bank channel drive separate
  // trees, so both blocks carry keep to stop synthesis merging them. They
  // clear on the first reset edge, and the gated stages behind them take
  // their reset from the second edge on.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_hold <= 1'b0;
    end else begin
      bank_hold <= stall_next;
    end
  end

  // Write columns. Entry e sits in column e mod 4, and the slot that lands
  // there depends only on the low bits of the write pointer.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = '0;
      for (int slot = 0; slot < LANES; slot++) begin
        if (2'(column - slot) == write_pointer[1:0]) begin
          column_data[column] = pack_entry[slot];
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = ~stall & (4'(entry) - write_pointer < 4'(pack_count));
    end
  end

  // Entry storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    nlf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [95:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= column_data[entry % 4];
    end

    assign storage[entry] = word;
  end

  // Head of the queue, selected by a one-hot pointer
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (storage[entry] & {96{read_select[entry]}});
    end
  end

  assign survivor_entry = head;
  assign busy = survivor_valid;

endmodule
