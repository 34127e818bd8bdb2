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
  input  logic [3:0]  col_tag,          // {bank, region}
  input  settings_t   bank0,
  input  settings_t   bank1,
  output logic        cost_valid,
  output logic [31:0] cost
);

  typedef logic [5:0] zigzag_table_t [64];

  function automatic zigzag_table_t build_zigzag_table();
    zigzag_table_t table_out;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        table_out[v * 8 + u] = zigzag_index(v, u);
      end
    end
    return table_out;
  endfunction

  localparam zigzag_table_t ZIGZAG = build_zigzag_table();

  // STAGE 1: SIGNIFICANCE AND SCAN POSITION
  settings_t  settings;
  logic       s1_valid;
  logic       s1_first;
  logic       s1_last;
  logic       s1_bank;
  logic [3:0] s1_significant;
  logic [6:0] s1_position [4];      // zigzag index + 1, 0 when not significant
  logic [11:0] s1_small [4];        // magnitude of a coefficient below the threshold

  assign settings = col_tag[3] ? bank1 : bank0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= (col_word == 4'd0);
    s1_last <= col_last;
    s1_bank <= col_tag[3];
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [15:0] coef;
      logic [15:0] magnitude;
      logic significant;
      coef = col_coef[16*lane +: 16];
      magnitude = coef[15] ? 16'(-coef) : 16'(coef);
      significant = (magnitude >= {4'd0, settings.dz_threshold});
      s1_significant[lane] <= significant;
      s1_position[lane] <= significant ? 7'(ZIGZAG[{col_word[0], 2'(lane), col_word[3:1]}]) + 7'd1 : 7'd0;
      s1_small[lane] <= significant ? 12'd0 : magnitude[11:0];
    end
  end

  // STAGE 2: SQUARES
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_bank;
  logic [2:0]  s2_count;
  logic [6:0]  s2_position;
  logic [23:0] s2_square [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] highest;
    highest = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (s1_position[lane] > highest) begin
        highest = s1_position[lane];
      end
      s2_square[lane] <= s1_small[lane] * s1_small[lane];
    end
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bank <= s1_bank;
    s2_count <= 3'(s1_significant[0]) + 3'(s1_significant[1]) + 3'(s1_significant[2]) + 3'(s1_significant[3]);
    s2_position <= highest;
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

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_bank <= s2_bank;
      distortion <= (s2_first ? 30'd0 : distortion) + 30'(s2_square[0]) + 30'(s2_square[1])
                  + 30'(s2_square[2]) + 30'(s2_square[3]);
      count <= (s2_first ? 7'd0 : count) + 7'(s2_count);
      if (s2_first || s2_position > last_position) begin
        last_position <= s2_position;
      end
    end
  end

  // STAGE 4: RATE AND TOTAL DISTORTION
  // The next candidate's first word may update the accumulators at the same
  // edge, which is after these registers have taken the finished values.
  logic        s4_valid;
  settings_t   s4_settings;
  settings_t   final_settings;
  logic [15:0] rate;
  logic [30:0] total_distortion;

  assign final_settings = s3_bank ? bank1 : bank0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_done) begin
      s4_settings <= final_settings;
      rate <= 16'(final_settings.rate_w_count * count) + 16'(final_settings.rate_w_last * last_position);
      total_distortion <= 31'(distortion) + 31'(final_settings.dist_sig * count);
    end
  end

  // STAGE 5: LAMBDA TIMES RATE, IN TWO HALVES
  logic        s5_valid;
  logic [30:0] s5_distortion;
  logic [23:0] rate_low_product;
  logic [23:0] rate_high_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_distortion <= total_distortion;
      rate_low_product <= s4_settings.lambda * rate[7:0];
      rate_high_product <= s4_settings.lambda * rate[15:8];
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
