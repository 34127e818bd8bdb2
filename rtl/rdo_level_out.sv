// Level stream of the winning block, with header, level FIFO and trailer.
module rdo_level_out
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        win_advance,

  input  logic        win_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  winner_t     win,
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        q_valid,
  input  logic [3:0]  q_word,
  input  logic [63:0] q_level,
  input  logic        q_last,

  output logic        level_room,
  output logic        level_empty,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int DEPTH = 17;
  localparam int LEVEL_BITS = 13;

  // WRITE AND READ DECISIONS
  // A word is written only in a cycle in which the winner path advances.
  // When nothing is queued, its low level pair goes straight to the output
  // register, which leaves one entry spare at the end of a block.
  logic        level_write;
  logic        out_free;
  logic [4:0]  count;
  logic        pop;
  logic        bypass;
  logic        trailer_pending;
  logic        trailer_load;
  logic [1:0]  push_count;
  logic [4:0]  count_next;

  assign level_write = q_valid & win_advance;
  assign out_free = ~out_valid | out_ready;
  assign pop = out_free & (count != 5'd0) & ~win_take;
  assign bypass = out_free & (count == 5'd0) & level_write & ~win_take;
  assign trailer_load = out_free & (count == 5'd0) & ~level_write & trailer_pending & ~win_take;
  assign push_count = ~level_write ? 2'd0 : (bypass ? 2'd1 : 2'd2);
  assign count_next = count + 5'(push_count) - 5'(pop);

  // FIFO
  // An entry keeps each level of its pair in 13 bits, the width that every
  // quantized level fits, and is sign-extended back to 16 bits on reading.
  logic [31:0] fifo [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_second;
  logic [4:0]  read_pointer;

  function automatic logic [4:0] advance(input logic [4:0] pointer);
    return (pointer == 5'(DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  assign write_pointer_second = advance(write_pointer);

  logic [31:0] fifo_head;

  always_comb begin
    fifo_head = fifo[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 5'(i)) begin
        fifo_head = fifo[i];
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic                    first_write;
    logic                    second_write;
    logic [2*LEVEL_BITS-1:0] entry_data;
    logic [2*LEVEL_BITS-1:0] entry;

    assign first_write = level_write & (write_pointer == 5'(i));
    assign second_write = level_write & ~bypass & (write_pointer_second == 5'(i));
    assign entry_data = (first_write & ~bypass) ? {q_level[16 +: LEVEL_BITS], q_level[0 +: LEVEL_BITS]}
                                                : {q_level[48 +: LEVEL_BITS], q_level[32 +: LEVEL_BITS]};

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_write | second_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign fifo[i] = {16'($signed(entry[LEVEL_BITS +: LEVEL_BITS])), 16'($signed(entry[0 +: LEVEL_BITS]))};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 5'd0;
    end else begin
      if (push_count == 2'd1) begin
        write_pointer <= write_pointer_second;
      end else if (push_count == 2'd2) begin
        write_pointer <= advance(write_pointer_second);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
    end
  end

  // Narrowing the entries rests on this bound
  logic levels_fit;

  always_comb begin
    levels_fit = 1'b1;
    for (int l = 0; l < 4; l++) begin
      levels_fit &= $signed(q_level[16*l +: 16]) == 16'($signed(q_level[16*l +: LEVEL_BITS]));
    end
  end

  levels_fit_entry : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !level_write || levels_fit
  );

  // Room for a word of two beats, counting the beat that the output
  // register takes in the same cycle. The last word of a block then fits
  // with one entry to spare when both ports keep up.
  assign level_room = (count < 5'(DEPTH - 1)) | ((count == 5'(DEPTH - 1)) & out_free);

  // TRAILER FIELDS
  logic [3:0]  nonzero;
  logic [5:0]  position [4];
  logic [2:0]  word_nonzero;
  logic [5:0]  word_last;
  logic [6:0]  nonzero_count;
  logic [5:0]  last_position;

  always_comb begin
    word_nonzero = 3'd0;
    word_last = 6'd0;
    for (int l = 0; l < 4; l++) begin
      nonzero[l] = q_level[16*l +: 16] != 16'd0;
      position[l] = 6'd0;
      for (int w = 0; w < 16; w++) begin
        if (q_word == 4'(w)) begin
          position[l] = zigzag_index(4 * (w % 2) + l, w / 2);
        end
      end
      word_nonzero = word_nonzero + 3'(nonzero[l]);
      if (nonzero[l] && position[l] > word_last) begin
        word_last = position[l];
      end
    end
  end

  logic nonzero_clk;
  logic position_clk;

  rdo_clock_gate u_nonzero_gate (
    .clk         (clk),
    .enable      (win_take | level_write),
    .test_enable (test_enable),
    .gated_clk   (nonzero_clk)
  );

  always_ff @(posedge nonzero_clk) begin
    if (win_take) begin
      nonzero_count <= 7'd0;
    end else begin
      nonzero_count <= nonzero_count + 7'(word_nonzero);
    end
  end

  rdo_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (win_take | (level_write & (word_last > last_position))),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (win_take) begin
      last_position <= 6'd0;
    end else begin
      last_position <= word_last;
    end
  end

  // BLOCK STATE
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      if (win_take) begin
        active <= 1'b1;
      end else if (trailer_load) begin
        active <= 1'b0;
      end
      if (level_write && q_last) begin
        trailer_pending <= 1'b1;
      end else if (trailer_load) begin
        trailer_pending <= 1'b0;
      end
    end
  end

  assign level_empty = ~active & ~out_valid;

  // OUTPUT REGISTER
  logic [5:0]  qp;
  logic [31:0] header;
  logic [31:0] trailer;

  assign qp = win.bank ? bank1.qp : bank0.qp;
  assign header = {16'd0, win.is_static, win.block, win.mode, win.form, 1'b0, qp};
  assign trailer = {18'd0, last_position, 1'b0, nonzero_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (win_take) begin
      out_valid <= 1'b1;
    end else if (out_free) begin
      out_valid <= pop | bypass | trailer_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (win_take) begin
      out_last <= 1'b0;
    end else if (out_free) begin
      out_last <= trailer_load;
    end
  end

  // Between beats the register follows the trailer, which the port shows, so
  // it is clocked there only where the trailer differs from it.
  logic out_clk;
  logic out_load;

  assign out_load = win_take | (out_free & ((count != 5'd0) | level_write | (trailer != out_data)));

  rdo_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (win_take) begin
      out_data <= header;
    end else if (pop) begin
      out_data <= fifo_head;
    end else if (bypass) begin
      out_data <= q_level[31:0];
    end else begin
      out_data <= trailer;
    end
  end

endmodule
