// Register slice with its data gated beside release 1.2's, on the same inputs.
module power_skid_buffer_miter #(
  parameter bit HOLD_IDLE_DATA = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_enable,
  input  logic       in_valid,
  input  logic [3:0] in_data,
  input  logic       out_ready
);

  logic       gated_in_ready;
  logic       gated_out_valid;
  logic [3:0] gated_out_data;
  logic       release_in_ready;
  logic       release_out_valid;
  logic [3:0] release_out_data;

  rdo_skid_buffer #(
    .WIDTH          (4),
    .HOLD_IDLE_DATA (HOLD_IDLE_DATA)
  ) gated (
    .clk         (clk),
    .rst_n        (rst_n),
    .ready_enable (rst_n),
    .test_enable  (1'b0),
    .in_enable   (in_enable),
    .in_valid    (in_valid),
    .in_ready    (gated_in_ready),
    .in_data     (in_data),
    .out_valid   (gated_out_valid),
    .out_ready   (out_ready),
    .out_data    (gated_out_data)
  );

  rdo_skid_buffer_release12 #(
    .WIDTH (4)
  ) release12 (
    .clk         (clk),
    .rst_n        (rst_n),
    .ready_enable (rst_n),
    .test_enable  (1'b0),
    .in_enable   (in_enable),
    .in_valid    (in_valid),
    .in_ready    (release_in_ready),
    .in_data     (in_data),
    .out_valid   (release_out_valid),
    .out_ready   (out_ready),
    .out_data    (release_out_data)
  );

  // FIRST CORE RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // EQUAL OUTPUTS
  // A port slice must match in every cycle, and a slice that holds idle data
  // wherever its consumer reads the data, which is with out_valid.
  always_comb begin
    if (started) begin
      outputs_equal : assert (gated_in_ready == release_in_ready
                              && gated_out_valid == release_out_valid
                              && ((HOLD_IDLE_DATA && !release_out_valid)
                                  || gated_out_data == release_out_data));
    end
  end

endmodule
