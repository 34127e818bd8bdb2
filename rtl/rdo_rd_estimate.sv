// Rate and distortion estimate and cost of one candidate in one form.
module rdo_rd_estimate
  import rdo_pkg::*;
#(
  parameter int LANES = 4                       // coefficients a beat, 2 or 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                col_valid,
  input  logic [3:0]          col_word,
  // col_half is always 0 at four lanes, and only the bank bit of the tag and
  // some fields of each bank are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                col_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16*LANES-1:0] col_coef,
  input  logic                col_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          col_tag,          // {bank, region}
  input  settings_t           bank0,
  input  settings_t           bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                cost_valid,
  output logic [31:0]         cost
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam weight_table_t DISTORTION_WEIGHT = build_weight_table();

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

  // BEAT POSITION
  // At two lanes a storage word arrives in two beats, lanes 0 and 1 first.
  logic       beat_half;
  logic [1:0] row_base;               // row class of beat lane 0
  logic       beat_first;

  assign beat_half = (LANES == 4) ? 1'b0 : col_half;
  assign row_base = {beat_half, 1'b0};
  assign beat_first = (col_word == 4'd0) & ~beat_half;

  // STAGE 1: SIGNIFICANCE, SCAN POSITION AND SQUARES
  // Within a word the zigzag index rises with the lane, so the highest
  // significant lane gives the word's last position. The square is only
  // used below the threshold, where |C| < 1255, so it is taken from the low
  // 12 bits beside the magnitude compare rather than behind it.
  logic [SCALE_CLASSES-1:0][10:0] threshold;
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic                  s1_bank;
  logic                  s1_half;
  logic [1:0]            s1_column_class;
  logic [LANES-1:0]      s1_significant;
  logic [COUNT_BITS-1:0] s1_count;
  logic [6:0]            s1_end;      // zigzag index + 1 of the last significant lane, 0 if none
  logic [20:0]           s1_square [LANES];

  assign threshold = col_tag[3] ? bank1.threshold : bank0.threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= col_valid;
    end
  end

  // Stages 1 and 2 load only with a beat, and each is read only while its
  // valid bit is set.
  logic s1_clk;

  rdo_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    logic [COUNT_BITS-1:0] count;
    logic [6:0] word_end;
    count = '0;
    word_end = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [15:0] coef;
      logic [15:0] magnitude;
      logic [1:0] row_class;
      logic significant;
      logic [20:0] square;
      coef = col_coef[16*lane +: 16];
      magnitude = coef[15] ? 16'(-coef) : 16'(coef);
      row_class = row_base + 2'(lane);
      significant = magnitude >= {5'd0, threshold[scale_class(row_class, col_word[2:1])]};
      square = 21'($signed(coef[11:0]) * $signed(coef[11:0]));
      count = count + COUNT_BITS'(significant);
      if (significant) begin
        word_end = ZIGZAG_END[{col_word, row_class}];
      end
      s1_significant[lane] <= significant;
      s1_square[lane] <= square;
    end
    s1_first <= beat_first;
    s1_last <= col_last;
    s1_bank <= col_tag[3];
    s1_half <= beat_half;
    s1_column_class <= col_word[2:1];
    s1_count <= count;
    s1_end <= word_end;
  end

  // STAGE 2: DISTORTION OF EACH COEFFICIENT
  // A square is weighted by its class and floored on its own, and a
  // significant coefficient takes the constant of its class instead.
  logic [SCALE_CLASSES-1:0][18:0] dist_sig;
  logic                  s2_valid;
  logic                  s2_first;
  logic                  s2_last;
  logic                  s2_bank;
  logic [COUNT_BITS-1:0] s2_count;
  logic [6:0]            s2_end;
  logic [21:0]           s2_distortion [LANES];

  assign dist_sig = s1_bank ? bank1.dist_sig : bank0.dist_sig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  rdo_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] class_index;
      class_index = scale_class({s1_half, 1'b0} + 2'(lane), s1_column_class);
      if (s1_significant[lane]) begin
        s2_distortion[lane] <= 22'(dist_sig[class_index]);
      end else begin
        s2_distortion[lane] <= 22'((30'(s1_square[lane]) * 30'(DISTORTION_WEIGHT[class_index])) >> 8);
      end
    end
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bank <= s1_bank;
    s2_count <= s1_count;
    s2_end <= s1_end;
  end

  // STAGE 3: ACCUMULATION OVER THE BLOCK
  // D stays below 2^27: a coefficient adds at most 1254^2 or 393413.
  logic        s3_done;
  logic        s3_bank;
  logic [26:0] distortion;
  logic [6:0]  count;
  logic [6:0]  last_position;
  logic [26:0] beat_distortion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_done <= 1'b0;
    end else begin
      s3_done <= s2_valid & s2_last;
    end
  end

  always_comb begin
    beat_distortion = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_distortion = beat_distortion + 27'(s2_distortion[lane]);
    end
  end

  logic s3_clk;
  logic position_clk;

  rdo_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bank <= s2_bank;
    distortion <= (s2_first ? 27'd0 : distortion) + beat_distortion;
    count <= (s2_first ? 7'd0 : count) + 7'(s2_count);
  end

  rdo_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (s2_valid & (s2_first | (s2_end > last_position))),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    last_position <= s2_end;
  end

  // STAGE 4: RATE
  // The next candidate's first word may update the accumulators at the same
  // edge, which is after these registers have taken the finished values.
  logic [7:0]  rate_w_count;
  logic [7:0]  rate_w_last;
  logic        s4_valid;
  logic        s4_bank;
  logic [15:0] rate;
  logic [26:0] s4_distortion;

  assign rate_w_count = s3_bank ? bank1.rate_w_count : bank0.rate_w_count;
  assign rate_w_last = s3_bank ? bank1.rate_w_last : bank0.rate_w_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_done;
    end
  end

  logic s4_clk;

  rdo_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_done),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_bank <= s3_bank;
    rate <= 16'(rate_w_count * count) + 16'(rate_w_last * last_position);
    s4_distortion <= distortion;
  end

  // STAGE 5: LAMBDA TIMES RATE, IN TWO HALVES
  logic [15:0] lambda;
  logic        s5_valid;
  logic [26:0] s5_distortion;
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

  logic s5_clk;

  rdo_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_distortion <= s4_distortion;
    rate_low_product <= lambda * rate[7:0];
    rate_high_product <= lambda * rate[15:8];
  end

  // STAGE 6: COST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= s5_valid;
    end
  end

  logic cost_clk;

  rdo_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (test_enable),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost <= 32'(s5_distortion) + 32'(rate_low_product) + {rate_high_product, 8'd0};
  end

endmodule
