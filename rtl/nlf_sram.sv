// Single-port SRAM wrapper with read-address hold
module nlf_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  input  logic                     hold,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [ADDRESS_BITS-1:0] address;
  logic [ADDRESS_BITS-1:0] sampled_address;
  logic                    chip_enable;
  logic                    write_pin;

  // A stalled stage repeats the read it last sampled with chip enable high,
  // so the word in flight stays on rd_out. Dropping chip enable instead would
  // drive rd_out unknown in the macro model.
  always_comb begin
    if (write_enable) begin
      address = write_address;
    end else if (hold) begin
      address = sampled_address;
    end else begin
      address = read_address;
    end
  end

  // Shift mode keeps the macro idle
  assign chip_enable = (read_enable | hold | write_enable) & ~scan_en;
  assign write_pin = write_enable & ~scan_en;

  always_ff @(posedge clk) begin
    if (chip_enable) begin
      sampled_address <= address;
    end
  end

  // Macro by size
  generate
    if (WORDS == 256 && BITS == 64) begin : g_bank
      fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_pin),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_cells
      fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_pin),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 64 && BITS == 256) begin : g_table
      fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_pin),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

endmodule
