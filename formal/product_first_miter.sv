// Dequantizer and inverse transform beside the mutant dequantizer, on the quantizer's blocks from one start state.
module product_first_miter
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        q_valid,
  input  logic [3:0]  q_word,
  input  logic [63:0] q_level,
  input  logic        q_first,
  input  logic        q_last,
  input  winner_t     q_win
);

  // OUTPUTS
  // The residual is left out. Its cone holds no flip-flop or input that the
  // mutant reaches, which a separate structural check shows.
  typedef struct packed {
    logic        e_valid;
    logic [3:0]  e_beat;
    logic        e_last;
    winner_t     e_win;
  } inverse_outputs_t;

  inverse_outputs_t original_out;
  inverse_outputs_t mutant_out;
  logic [71:0]      original_sample;
  logic [71:0]      mutant_sample;

  // ORIGINAL
  // Functional mode holds test_enable at 0, and win_clk is the miter's clock
  logic        original_d_valid;
  logic [3:0]  original_d_word;
  logic [63:0] original_d_coef;
  logic        original_d_first;
  logic        original_d_last;
  winner_t     original_d_win;

  rdo_dequant original_dequant (
    .win_clk     (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .bank0       (bank0),
    .bank1       (bank1),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_first     (q_first),
    .q_last      (q_last),
    .q_win       (q_win),
    .d_valid     (original_d_valid),
    .d_word      (original_d_word),
    .d_coef      (original_d_coef),
    .d_first     (original_d_first),
    .d_last      (original_d_last),
    .d_win       (original_d_win)
  );

  rdo_inv_transform original_inverse (
    .win_clk     (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .d_valid     (original_d_valid),
    .d_word      (original_d_word),
    .d_coef      (original_d_coef),
    .d_first     (original_d_first),
    .d_last      (original_d_last),
    .d_win       (original_d_win),
    .e_valid     (original_out.e_valid),
    .e_beat      (original_out.e_beat),
    .e_sample    (original_sample),
    .e_last      (original_out.e_last),
    .e_win       (original_out.e_win)
  );

  // MUTANT
  logic        mutant_d_valid;
  logic [3:0]  mutant_d_word;
  logic [63:0] mutant_d_coef;
  logic        mutant_d_first;
  logic        mutant_d_last;
  winner_t     mutant_d_win;

  rdo_dequant_mutant mutant_dequant (
    .win_clk     (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .bank0       (bank0),
    .bank1       (bank1),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_first     (q_first),
    .q_last      (q_last),
    .q_win       (q_win),
    .d_valid     (mutant_d_valid),
    .d_word      (mutant_d_word),
    .d_coef      (mutant_d_coef),
    .d_first     (mutant_d_first),
    .d_last      (mutant_d_last),
    .d_win       (mutant_d_win)
  );

  rdo_inv_transform mutant_inverse (
    .win_clk     (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .d_valid     (mutant_d_valid),
    .d_word      (mutant_d_word),
    .d_coef      (mutant_d_coef),
    .d_first     (mutant_d_first),
    .d_last      (mutant_d_last),
    .d_win       (mutant_d_win),
    .e_valid     (mutant_out.e_valid),
    .e_beat      (mutant_out.e_beat),
    .e_sample    (mutant_sample),
    .e_last      (mutant_out.e_last),
    .e_win       (mutant_out.e_win)
  );

  // QUANTIZER BLOCKS
  // A block's words leave the quantizer in 16 consecutive cycles, 0 to 15,
  // and word 0 of the next block comes 45 cycles or more later. q_win holds
  // from before the first word to well after the last, and the rules ask
  // only that it holds into the cycle after each word. A core reset clears
  // the quantizer and its interval count, so the rules start again after one.
  logic       started = 1'b0;
  logic       running = 1'b0;
  logic [3:0] next_word = 4'd0;
  logic [5:0] block_age = 6'd45;
  logic       win_held = 1'b0;
  winner_t    held_win;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    running <= rst_n & q_valid & (q_word != 4'd15);
    next_word <= q_word + 4'd1;
    win_held <= rst_n & q_valid;
    held_win <= q_win;
    if (!rst_n) begin
      block_age <= 6'd45;
    end else if (q_valid && q_word == 4'd0) begin
      block_age <= 6'd1;
    end else if (block_age != 6'd45) begin
      block_age <= block_age + 6'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (q_valid) begin
        assume (q_first == (q_word == 4'd0));
        assume (q_last == (q_word == 4'd15));
      end
      if (running) begin
        assume (q_valid && q_word == next_word);
      end else if (q_valid) begin
        assume (q_word == 4'd0 && block_age == 6'd45);
      end
`ifndef WIN_CHANGES
      if (win_held) begin
        assume (q_win == held_win);
      end
`endif
    end
  end

  // SAME START STATE
  // Both copies start from one free state, as a single chip would, in the
  // first core reset. The outputs are compared from that cycle on.
  always_comb begin
    if (!started) begin
      assume (original_dequant.product_valid == mutant_dequant.product_valid);
      assume (original_dequant.product_word == mutant_dequant.product_word);
      assume (original_dequant.product_first == mutant_dequant.product_first);
      assume (original_dequant.product_last == mutant_dequant.product_last);
      assume (original_dequant.d_valid == mutant_dequant.d_valid);
      assume (original_dequant.d_word == mutant_dequant.d_word);
      assume (original_dequant.d_first == mutant_dequant.d_first);
      assume (original_dequant.d_last == mutant_dequant.d_last);
      assume (original_dequant.d_win == mutant_dequant.d_win);
      assume (original_inverse.beat_active == mutant_inverse.beat_active);
      assume (original_inverse.beat_count == mutant_inverse.beat_count);
      assume (original_inverse.block_win == mutant_inverse.block_win);
      assume (original_inverse.sum_valid == mutant_inverse.sum_valid);
      assume (original_inverse.sum_vertical == mutant_inverse.sum_vertical);
      assume (original_inverse.sum_beat == mutant_inverse.sum_beat);
      assume (original_out == mutant_out);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    outputs_equal : assert (original_out == mutant_out);
  end

endmodule
