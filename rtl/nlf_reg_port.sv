// Register port and its crossing into the core clock
//
// The reg_clk half registers the pins, raises an internal request and turns
// the synchronized core acknowledge into reg_o_ack. The clk half performs the
// access once when it sees the synchronized request, holds the read data and
// raises its acknowledge until the request falls. Address, direction and
// write data are frozen in reg_clk while the internal request is up, so the
// core reads them as qualified data.
//
// A request on the pin is taken once: an acknowledged request that is still
// up is not taken again, a register-port reset included, and an acknowledge
// reaches reg_o_ack only for the request whose pins the core read.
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
  logic        request_served;
  logic        request_withdrawn;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        acknowledge_seen;
  logic        acknowledge_shown;
  logic        pin_clk;
  logic        read_data_clk;
  logic        hold_clk;
  logic [31:0] read_hold;

  // Request pin, taken during a register-port reset as well, so that the
  // pin is seen low there too
  always_ff @(posedge reg_clk) begin
    request_pin <= reg_i_req;
  end

  // Access pins, taken at every edge while no internal request is up, the
  // one that raises it included, and frozen from then on while the core may
  // read them. They are frozen through a register-port reset too, since the
  // core can still perform a dropped request until the reset reaches its
  // half of the handshake.
  nlf_clock_gate u_pin_gate (
    .clk         (reg_clk),
    .enable      (~request & ~reg_reset),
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

  // The pin fell while the internal request was up, which a host does only
  // at a register-port reset: the access in flight then belongs to no
  // request on the pin, and its acknowledge is not shown.
  always_ff @(posedge reg_clk) begin
    if (reg_reset | ~request) begin
      request_withdrawn <= 1'b0;
    end else if (~request_pin) begin
      request_withdrawn <= 1'b1;
    end
  end

  // The live pin as well, because the registered pin lags the host by one
  // edge: a request lowered just before the acknowledge arrives would
  // otherwise take it, and the host's next request with it.
  assign acknowledge_shown = acknowledge_seen & request_pin & reg_i_req & ~request_withdrawn;

  // The request on the pin has been acknowledged. Kept through a
  // register-port reset until the pin is seen low, so that a request still
  // up when the reset ends is not taken again; an acknowledge that meets the
  // reset reaches no pin and sets nothing.
  always_ff @(posedge reg_clk) begin
    if (~request_pin) begin
      request_served <= 1'b0;
    end else if (acknowledge_shown & ~reg_reset) begin
      request_served <= 1'b1;
    end
  end

  // A new request waits for the last acknowledge to fall
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end else if (request_pin & ~request_served & ~acknowledge_synced) begin
      request <= 1'b1;
    end
  end

  // Acknowledge pin
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_o_ack <= 1'b0;
    end else if (acknowledge_shown) begin
      reg_o_ack <= 1'b1;
    end else if (~request_pin) begin
      reg_o_ack <= 1'b0;
    end
  end

  // Read data pins
  nlf_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (acknowledge_shown | reg_reset),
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
