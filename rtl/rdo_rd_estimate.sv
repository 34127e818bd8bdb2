// Rate and distortion estimate and cost of one candidate in one form.
module rdo_rd_estimate
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [3:0]  col_word,
  input  logic [63:0] col_coef,
  input  logic        col_last,
  // Only the bank bit of the tag and five fields of each bank are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  col_tag,          // {bank, region}
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cost_valid,
  output logic [31:0] cost
);

  // One more than the zigzag index of lane l of storage word w, at 4w + l
  typedef logic [63:0][6:0] zigzag_table_t;

  function automatic zigzag_table_t build_zigzag_table();
    zigzag_table_t table_out;
    for (int w = 0; w < 16; w++) begin
      for (int lane = 0; lane < 4; lane++) begin
        table_out[4*w + lane] = 7'(zigzag_index(4 * (w % 2) + lane, w / 2)) + 7'd1;
      end
    end
    return table_out;
  endfunction

  localparam zigzag_table_t ZIGZAG_END = build_zigzag_table();

  // STAGE 1: SIGNIFICANCE AND SCAN POSITION
  // Within a word the zigzag index rises with the lane, so the highest
  // significant lane gives the word's last position.
  logic [11:0] dz_threshold;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_bank;
  logic [2:0]  s1_count;
  logic [6:0]  s1_end;              // zigzag index + 1 of the last significant lane, 0 if none
  logic [11:0] s1_small [4];        // magnitude of a coefficient below the threshold

  assign dz_threshold = col_tag[3] ? bank1.dz_threshold : bank0.dz_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] count;
    logic [6:0] word_end;
    count = '0;
    word_end = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [15:0] coef;
      logic [15:0] magnitude;
      logic significant;
      coef = col_coef[16*lane +: 16];
      magnitude = coef[15] ? 16'(-coef) : 16'(coef);
      significant = (magnitude >= {4'd0, dz_threshold});
      count = count + 3'(significant);
      if (significant) begin
        word_end = ZIGZAG_END[{col_word, 2'(lane)}];
      end
      s1_small[lane] <= significant ? 12'd0 : magnitude[11:0];
    end
    s1_first <= (col_word == 4'd0);
    s1_last <= col_last;
    s1_bank <= col_tag[3];
    s1_count <= count;
    s1_end <= word_end;
  end

  // STAGE 2: SQUARES AND THE CONSTANT FOR SIGNIFICANT COEFFICIENTS
  // DIST_SIG * N is summed word by word, at most four times DIST_SIG a word.
  logic [15:0] dist_sig;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_bank;
  logic [2:0]  s2_count;
  logic [6:0]  s2_end;
  logic [21:0] s2_square_high [4];   // bits 23:2 of the square; bit 1 is always zero
  logic        s2_square_low [4];    // and bit 0 is that of its root
  logic [17:0] s2_significant;

  assign dist_sig = s1_bank ? bank1.dist_sig : bank0.dist_sig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s2_square_high[lane] <= 22'((24'(s1_small[lane]) * 24'(s1_small[lane])) >> 2);
      s2_square_low[lane] <= s1_small[lane][0];
    end
    s2_significant <= (s1_count[2] ? {dist_sig, 2'b00} : 18'd0)
                    + (s1_count[1] ? {1'b0, dist_sig, 1'b0} : 18'd0)
                    + (s1_count[0] ? {2'b00, dist_sig} : 18'd0);
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bank <= s1_bank;
    s2_count <= s1_count;
    s2_end <= s1_end;
  end

  // STAGE 3: ACCUMULATION OVER THE 16 WORDS
  logic        s3_done;
  logic        s3_bank;
  logic [29:0] distortion;
  logic [6:0]  count;
  logic [6:0]  last_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_done <= 1'b0;
    end else begin
      s3_done <= s2_valid & s2_last;
    end
  end

  logic [23:0] s2_square [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      s2_square[lane] = {s2_square_high[lane], 1'b0, s2_square_low[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_bank <= s2_bank;
      distortion <= (s2_first ? 30'd0 : distortion) + 30'(s2_square[0]) + 30'(s2_square[1])
                  + 30'(s2_square[2]) + 30'(s2_square[3]) + 30'(s2_significant);
      count <= (s2_first ? 7'd0 : count) + 7'(s2_count);
      if (s2_first || s2_end > last_position) begin
        last_position <= s2_end;
      end
    end
  end

  // STAGE 4: RATE
  // The next candidate's first word may update the accumulators at the same
  // edge, which is after these registers have taken the finished values.
  logic [7:0]  rate_w_count;
  logic [7:0]  rate_w_last;
  logic        s4_valid;
  logic        s4_bank;
  logic [15:0] rate;
  logic [29:0] s4_distortion;

  assign rate_w_count = s3_bank ? bank1.rate_w_count : bank0.rate_w_count;
  assign rate_w_last = s3_bank ? bank1.rate_w_last : bank0.rate_w_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_done) begin
      s4_bank <= s3_bank;
      rate <= 16'(rate_w_count * count) + 16'(rate_w_last * last_position);
      s4_distortion <= distortion;
    end
  end

  // STAGE 5: LAMBDA TIMES RATE, IN TWO HALVES
  logic [15:0] lambda;
  logic        s5_valid;
  logic [29:0] s5_distortion;
  logic [23:0] rate_low_product;
  logic [23:0] rate_high_product;

  assign lambda = s4_bank ? bank1.lambda : bank0.lambda;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_distortion <= s4_distortion;
      rate_low_product <= lambda * rate[7:0];
      rate_high_product <= lambda * rate[15:8];
    end
  end

  // STAGE 6: COST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      cost <= 32'(s5_distortion) + 32'(rate_low_product) + {rate_high_product, 8'd0};
    end
  end

endmodule
