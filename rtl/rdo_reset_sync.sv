// Two-stage reset synchronizer with a scan bypass.
module rdo_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_synced     // without the scan bypass
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass through the two stages, so every register
  // of the domain sees assertion and release on a clock edge and takes the
  // reset synchronously.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // SCAN BYPASS
  assign reset_n_out = test_mode ? reset_n_in : stage2;
  assign reset_n_synced = stage2;

endmodule
