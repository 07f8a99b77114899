// Reset synchronizer with scan bypass
//
// With LATE set, one more flop follows the synchronizer: reset then comes
// one clk cycle after reset_early at both edges, so that a port's ready can
// fall one edge before the logic behind it enters reset.
module nlf_reset_sync #(
  parameter bit LATE = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset,
  output logic reset_early
);

  logic reset_n_synced;
  logic reset_n_late;

  // Assertion is synchronized as well as release, because every flop behind
  // this has a synchronous reset and must see both edges timed to clk.
  nlf_sync u_stage_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_synced)
  );

  generate
    if (LATE) begin : g_late
      always_ff @(posedge clk) begin
        reset_n_late <= reset_n_synced;
      end
    end else begin : g_direct
      assign reset_n_late = reset_n_synced;
    end
  endgenerate

  // In scan mode the pin drives the reset directly, so shift cannot reset the logic
  assign reset = scan_mode ? ~reset_n_in : ~reset_n_late;
  assign reset_early = scan_mode ? ~reset_n_in : ~reset_n_synced;

endmodule
