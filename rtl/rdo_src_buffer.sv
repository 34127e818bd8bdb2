// Source buffer: writes original and background beats into two macroblock slots.
module rdo_src_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        orig_write,
  output logic [7:0]  orig_address,
  output logic [31:0] orig_data,
  output logic        bg_write,
  output logic [7:0]  bg_address,
  output logic [31:0] bg_data,
  input  logic        bg_port_busy,
  output logic [6:0]  slot_fill0,
  output logic [6:0]  slot_fill1,
  input  logic        slot_release_pulse,
  input  logic        slot_release_id,
  output logic        error_pulse
);

  localparam logic [6:0] SLOT_BEATS = 7'd96;

  logic       write_slot;
  logic [6:0] fill [2];
  logic       accept;
  logic [6:0] write_fill;

  assign write_fill = fill[write_slot];

  // The background port is lent to the reconstruction in the cycles it reads
  assign in_ready = (write_fill != SLOT_BEATS) & ~bg_port_busy;
  assign accept = in_valid & in_ready;

  // SRAM WRITES
  // A beat is written in the cycle it is accepted, and the fill count moves at
  // the same edge, so a read of that word can come one cycle later at the soonest.
  assign orig_write = accept;
  assign orig_address = {write_slot, write_fill};
  assign orig_data = in_data[31:0];
  assign bg_write = accept;
  assign bg_address = {write_slot, write_fill};
  assign bg_data = in_data[63:32];

  // SLOT FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      fill[0] <= '0;
      fill[1] <= '0;
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= accept & (in_last != (write_fill == SLOT_BEATS - 7'd1));
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release_pulse && slot_release_id == slot[0]) begin
          fill[slot] <= '0;
        end else if (accept && write_slot == slot[0]) begin
          fill[slot] <= fill[slot] + 7'd1;
        end
      end
      if (accept && write_fill == SLOT_BEATS - 7'd1) begin
        write_slot <= ~write_slot;
      end
    end
  end

  assign slot_fill0 = fill[0];
  assign slot_fill1 = fill[1];

endmodule
