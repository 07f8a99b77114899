// Register port and its crossing into the core clock
//
// The reg_clk half registers the pins, raises an internal request and turns
// the synchronized core acknowledge into reg_o_ack. The clk half performs the
// access once when it sees the synchronized request, holds the read data and
// raises its acknowledge until the request falls. Address, direction and
// write data are frozen in reg_clk while the internal request is up, so the
// core reads them as qualified data.
module nlf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        clk,
  input  logic        handshake_reset,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        reg_i_req,
  input  logic        reg_i_write,
  input  logic [7:0]  reg_i_addr,
  input  logic [31:0] reg_i_wdata,
  output logic        reg_o_ack,
  output logic [31:0] reg_o_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_pin;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        acknowledge_seen;
  logic        pin_clk;
  logic        read_data_clk;
  logic        hold_clk;
  logic [31:0] read_hold;

  // Request pin
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_i_req;
    end
  end

  // Access pins, taken at the edge that takes the request pin and frozen
  // from then on while the core may read them
  nlf_clock_gate u_pin_gate (
    .clk         (reg_clk),
    .enable      (~request & ~request_pin),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    access_write <= reg_i_write;
    access_addr <= reg_i_addr;
    access_wdata <= reg_i_wdata;
  end

  // Internal request
  nlf_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign acknowledge_seen = request & acknowledge_synced;

  // A new request waits for the last acknowledge to fall
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end else if (request_pin & ~reg_o_ack & ~acknowledge_synced) begin
      request <= 1'b1;
    end
  end

  // Acknowledge pin
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_o_ack <= 1'b0;
    end else if (acknowledge_seen) begin
      reg_o_ack <= 1'b1;
    end else if (~request_pin) begin
      reg_o_ack <= 1'b0;
    end
  end

  // Read data pins
  nlf_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (acknowledge_seen | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (reg_reset) begin
      reg_o_rdata <= '0;
    end else begin
      reg_o_rdata <= read_hold;
    end
  end

  // Core half
  nlf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Held back during a core reset, so the access waits and is performed once
  // the registers are out of reset.
  assign access_valid = request_synced & ~acknowledge & ~core_reset & ~handshake_reset;

  // Reset by the register-port reset only, so a core reset neither drops
  // nor repeats an access that was already performed.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (~request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Read data hold
  nlf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= access_rdata;
  end

endmodule
