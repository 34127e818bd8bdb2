// Clock gate (sg13g2_slgcp) with a stuck-at fault on its GATE pin on demand.
`timescale 1ns/1ps

module capture_clock_gate #(
  parameter int INDEX = 0
) (
  output wire  GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic gate_pin;
  logic enable;

  assign gate_pin = capture_state::fault_gate == INDEX ? capture_state::stuck_value : GATE;

  // ENABLE LATCH
  // Open while the clock is low, closed while it is high.
  always @(CLK or gate_pin or SCE) begin
    if (CLK === 1'b0)
      enable = gate_pin | SCE;
    else if (CLK !== 1'b1 && enable !== (gate_pin | SCE))
      enable = 1'bx;
  end

  assign GCLK = CLK & enable;

  // RACE GUARD
  always @(gate_pin or SCE) if (capture_state::clock_window) capture_state::races++;

endmodule
