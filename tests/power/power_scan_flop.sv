// Mux-scan flop with reset (sg13g2_sdfrbpq) for the two-state power simulation.
`timescale 1ns/1ps

module power_scan_flop (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule
