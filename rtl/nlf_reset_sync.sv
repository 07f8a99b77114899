// Reset synchronizer with scan bypass
module nlf_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  // Assertion is synchronized as well as release, because every flop behind
  // this has a synchronous reset and must see both edges timed to clk.
  nlf_sync u_stage_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_synced)
  );

  // In scan mode the pin drives the reset directly, so shift cannot reset the logic
  assign reset = scan_mode ? ~reset_n_in : ~reset_n_synced;

endmodule
