// Two-entry register slice for a valid/ready stream port.
module rdo_skid_buffer #(
  parameter int WIDTH = 32,
  parameter bit HOLD_IDLE_DATA = 1'b0   // data is read only with out_valid
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_enable,     // the synchronized reset, in_ready is low without it
  input  logic             test_enable,

  input  logic             in_enable,        // in_ready follows it a cycle later
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_free;
  logic             skid_valid_next;
  logic             in_ready_q;

  // The ready output is its register gated with the synchronized reset, so
  // that no beat is taken at the edge at which the reset acts.
  assign in_ready = in_ready_q & ready_enable;
  assign in_take = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

  // The skid entry fills only when the output holds a beat that is not taken
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready_q <= ~skid_valid_next & in_enable;
    end
  end

  // DATA
  // The output side is reset too, so that no port shows an unknown value
  // once the reset has acted.
  logic out_clk;
  logic skid_clk;
  logic out_load;

  // A port slice follows its input between beats too, since a port shows its
  // data in every cycle. It is clocked there only where the data changes.
  // Every beat loads, so an unknown value in simulation ends at the next beat.
  if (HOLD_IDLE_DATA) begin : g_hold_idle
    assign out_load = skid_valid | in_take;
  end else begin : g_follow_idle
    assign out_load = skid_valid | in_take | (in_data != out_data);
  end

  rdo_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_free & out_load) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  rdo_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~out_free & in_take),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
