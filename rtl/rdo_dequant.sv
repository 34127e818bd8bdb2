// Dequantizer of the winning block, rounded and clipped as in the AVS decoder.
module rdo_dequant
  import rdo_pkg::*;
(
  input  logic        win_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        q_valid,
  input  logic [3:0]  q_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] q_level,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        q_first,
  input  logic        q_last,
  input  winner_t     q_win,

  output logic        d_valid,
  output logic [3:0]  d_word,
  output logic [63:0] d_coef,
  output logic        d_first,
  output logic        d_last,
  output winner_t     d_win
);

  // BLOCK PARAMETERS
  // q_win holds from the quantizer's first read, five cycles before the
  // first level, so these follow it every cycle.
  logic [5:0]  qp;
  logic [15:0] scale;
  logic [2:0]  shift_select;
  logic [13:0] rounding;

  assign qp = q_win.bank ? bank1.qp : bank0.qp;

  // shift_select is 14 - shift, from 0 at QP 0 to 7 at QP 56 and above
  always_ff @(posedge win_clk) begin
    scale <= dequant_scale(qp);
    shift_select <= 3'(4'd14 - dequant_shift(qp));
    rounding <= 14'd1 << (dequant_shift(qp) - 4'd1);
  end

  // STAGE 1: PARTIAL PRODUCTS
  // A level is at most 3064 in magnitude, so the multiply takes the low 13
  // bits of each 16-bit lane. The level FIFO asserts that range on every
  // level.
  logic               product_valid;
  logic [3:0]         product_word;
  logic               product_first;
  logic               product_last;
  logic signed [24:0] product_low [4];
  logic signed [24:0] product_high [4];
  logic               product_clk;

  rdo_clock_gate u_product_gate (
    .clk         (win_clk),
    .enable      (q_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < 4; l++) begin
      product_low[l] <= 25'($signed(q_level[16*l +: 13])) * $signed({17'd0, scale[7:0]})
                        + $signed({11'd0, rounding});
      product_high[l] <= 25'($signed(q_level[16*l +: 13])) * $signed({17'd0, scale[15:8]});
    end
    product_word <= q_word;
    product_first <= q_first;
    product_last <= q_last;
  end

  // STAGE 2: SUM, SHIFT AND CLIP
  logic signed [30:0] product_sum [4];
  logic signed [23:0] shifted [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      product_sum[l] = 31'(product_low[l]) + (31'(product_high[l]) <<< 8);
      shifted[l] = 24'((product_sum[l] >>> 7) >>> (3'd7 - shift_select));
    end
  end

  // The inverse transform reads these only with d_valid
  logic coef_clk;

  rdo_clock_gate u_coef_gate (
    .clk         (win_clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (shifted[l] > 24'sd32767) begin
        d_coef[16*l +: 16] <= 16'h7fff;
      end else if (shifted[l] < -24'sd32768) begin
        d_coef[16*l +: 16] <= 16'h8000;
      end else begin
        d_coef[16*l +: 16] <= shifted[l][15:0];
      end
    end
    d_word <= product_word;
    d_first <= product_first;
    d_last <= product_last;
  end

  logic descriptor_clk;

  rdo_clock_gate u_descriptor_gate (
    .clk         (win_clk),
    .enable      (product_valid & product_first),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    d_win <= q_win;
  end

  // VALID PIPELINE
  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      product_valid <= q_valid;
      d_valid <= product_valid;
    end
  end

endmodule
