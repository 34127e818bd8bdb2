// Quantizer of the winning block, four coefficients a cycle from the coefficient SRAMs.
module rdo_quant
  import rdo_pkg::*;
(
  // Every register here runs on win_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        win_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        win_advance,

  input  logic        win_valid,
  input  winner_t     win,
  output logic        win_ready,
  input  logic        level_empty,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        coef_read_enable,
  output logic        coef_read_form,
  output logic [2:0]  coef_read_region,
  output logic [3:0]  coef_read_word,
  input  logic [63:0] coef_ord_data,
  input  logic [63:0] coef_bd_data,

  output logic        q_valid,
  output logic [3:0]  q_word,
  output logic [63:0] q_level,
  output logic        q_first,
  output logic        q_last,
  output winner_t     q_win
);

  localparam int READ_LATENCY = 2;
  localparam quant_table_t QUANT_TABLE = build_quant_table();

  // Blocks enter at least this many win_clk cycles apart. The inverse
  // transform keeps one array, and the next block's first word lands in
  // cycle 53 of the current one, after the vertical pass has read that entry
  // for the last time. Free-running traffic is 40 cycles apart through
  // level_empty at the most, so the interval sets the pace only for
  // one-candidate blocks and after a stall in which the level FIFO drained
  // while the winner path stood.
  localparam int BLOCK_INTERVAL = 45;

  // BLOCK ADMISSION
  logic [5:0]  interval_count;
  logic        win_take;
  logic [5:0]  qp;

  assign win_ready = (interval_count == 6'd0) & level_empty & win_advance;
  assign win_take = win_valid & win_ready;
  assign qp = win.bank ? bank1.qp : bank0.qp;

  // Block parameters
  logic [2:0]  block_q;          // QP % 8
  logic [2:0]  shift_select;

  logic        read_active;

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      interval_count <= 6'd0;
      read_active <= 1'b0;
      coef_read_word <= 4'd0;
    end else if (win_take) begin
      interval_count <= 6'(BLOCK_INTERVAL - 1);
      read_active <= 1'b1;
      coef_read_word <= 4'd0;
    end else begin
      if (interval_count != 6'd0) begin
        interval_count <= interval_count - 6'd1;
      end
      if (read_active) begin
        coef_read_word <= coef_read_word + 4'd1;
        if (coef_read_word == 4'd15) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // The macros run on the free clock but their capture registers on
  // win_clk, so a read is issued only in a cycle where the winner path
  // advances. A read repeated in a stall would replace the word that the
  // capture register has not yet loaded.
  assign coef_read_enable = read_active & win_advance;
  assign coef_read_form = q_win.form;
  assign coef_read_region = q_win.region;

  logic winner_clk;
  logic block_clk;

  rdo_clock_gate u_winner_gate (
    .clk         (win_clk),
    .enable      (win_take | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (!rst_n) begin
      q_win <= '0;
    end else begin
      q_win <= win;
    end
  end

  rdo_clock_gate u_block_gate (
    .clk         (win_clk),
    .enable      (win_take),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= qp[2:0];
    shift_select <= qp[5:3];
  end

  // READ DATA ALIGNMENT
  logic [READ_LATENCY-1:0] read_valid;
  logic [3:0]              read_word [READ_LATENCY];

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], read_active};
    end
  end

  always_ff @(posedge win_clk) begin
    read_word[0] <= coef_read_word;
    for (int k = 1; k < READ_LATENCY; k++) begin
      read_word[k] <= read_word[k-1];
    end
  end

  // STAGE 1: FORM
  // Lane l of word w is row 4 * (w % 2) + l of column w / 2, so its class
  // pair is (l, w[2:1]). K is looked up here and registered beside its
  // coefficient, which keeps the table out of the multiply stage.
  logic        coef_valid;
  logic [3:0]  coef_word;
  logic [63:0] coef;
  logic [15:0] scale [4];
  logic        coef_clk;

  rdo_clock_gate u_coef_gate (
    .clk         (win_clk),
    .enable      (read_valid[READ_LATENCY-1]),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef <= coef_read_form ? coef_bd_data : coef_ord_data;
    coef_word <= read_word[READ_LATENCY-1];
    for (int l = 0; l < 4; l++) begin
      scale[l] <= QUANT_TABLE[block_q][scale_class(2'(l), read_word[READ_LATENCY-1][2:1])];
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // The level is sign(C) * ((|C| * K + r) >> s). For a negative C this
  // equals (C * K + 2^s - 1 - r) >> s with a floor shift, so the product
  // is taken signed and split on the byte of K. Only the sign goes on to
  // the next stage, which adds the rounding term for that sign and the
  // block's shift.
  logic               product_valid;
  logic [3:0]         product_word;
  logic signed [23:0] product_low [4];
  logic signed [23:0] product_high [4];
  logic [3:0]         product_negative;
  logic               product_clk;

  rdo_clock_gate u_product_gate (
    .clk         (win_clk),
    .enable      (coef_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < 4; l++) begin
      product_low[l] <= 24'($signed(coef[16*l +: 16])) * $signed({16'd0, scale[l][7:0]});
      product_high[l] <= 24'($signed(coef[16*l +: 16])) * $signed({16'd0, scale[l][15:8]});
      product_negative[l] <= coef[16*l+15];
    end
    product_word <= coef_word;
  end

  // STAGE 3: SUM AND SHIFT
  logic [24:0]        rounding_positive;
  logic [24:0]        rounding_negative;
  logic [24:0]        rounding [4];
  logic signed [31:0] product_sum [4];
  logic signed [13:0] level [4];

  assign rounding_positive = 25'(85) << (5'd10 + 5'(shift_select));
  assign rounding_negative = (25'(1) << (5'd18 + 5'(shift_select))) - 25'd1 - rounding_positive;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rounding[l] = product_negative[l] ? rounding_negative : rounding_positive;
      product_sum[l] = 32'(product_low[l]) + (32'(product_high[l]) <<< 8) + $signed({7'd0, rounding[l]});
      level[l] = $signed(product_sum[l][31:18]) >>> shift_select;
    end
  end

  // The level output and the dequantizer read these only with q_valid
  logic level_clk;

  rdo_clock_gate u_level_gate (
    .clk         (win_clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int l = 0; l < 4; l++) begin
      q_level[16*l +: 16] <= 16'(level[l]);
    end
    q_word <= product_word;
    q_first <= product_word == 4'd0;
    q_last <= product_word == 4'd15;
  end

  // VALID PIPELINE
  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      product_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      coef_valid <= read_valid[READ_LATENCY-1];
      product_valid <= coef_valid;
      q_valid <= product_valid;
    end
  end

endmodule
