// Mux-scan flop with reset (sg13g2_sdfrbpq) for the capture fault simulation.
`timescale 1ns/1ps

module capture_scan_flop #(
  parameter int INDEX = 0
) (
  output wire  Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  logic loaded;
  logic captured;
  logic clock_before;
  logic next;

  assign next = SCE === 1'b1 ? SCD : SCE === 1'b0 ? D : D === SCD ? D : 1'bx;

  // The test has one capture edge, so the captured value goes to a register of
  // its own and Q keeps the loaded value until the next deposit. No flop or gate
  // latch can then see a new Q within the capture edge, and the races of a
  // zero-delay clock tree with gates cannot arise.
  assign Q = loaded;

  // A possible rising edge (from or to an unknown clock) keeps the value only
  // where the flop would load the same value.
  always @(CLK) begin
    if (RESET_B === 1'b1) begin
      if (clock_before === 1'b0 && CLK === 1'b1)
        captured = next;
      else if ((clock_before === 1'b0 && $isunknown(CLK)) || ($isunknown(clock_before) && CLK === 1'b1))
        if (captured !== next) captured = 1'bx;
    end
    clock_before = CLK;
  end

  always @(RESET_B) begin
    if (RESET_B === 1'b0)
      captured = 1'b0;
    else if (RESET_B !== 1'b1 && captured !== 1'b0)
      captured = 1'bx;
  end

  // RACE GUARD
  always @(next) if (capture_state::clock_window) capture_state::races++;

  // DEPOSIT AND READOUT
  always @(capture_state::load) begin
    loaded = capture_state::load_state[INDEX];
    captured = loaded;
  end

  always @(capture_state::unload) capture_state::unload_state[INDEX] = captured;

endmodule
