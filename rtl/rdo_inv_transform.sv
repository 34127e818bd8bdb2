// Inverse 8x8 transform, horizontal pass first, residual out in raster order.
module rdo_inv_transform
  import rdo_pkg::*;
(
  input  logic        win_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        d_valid,
  input  logic [3:0]  d_word,
  input  logic [63:0] d_coef,
  input  logic        d_first,
  input  logic        d_last,
  input  winner_t     d_win,

  output logic        e_valid,
  output logic [3:0]  e_beat,
  output logic [71:0] e_sample,
  output logic        e_last,
  output winner_t     e_win
);

  // ---------------------------------------------------------------------
  // WEIGHT PLAN
  // ---------------------------------------------------------------------

  // Output i of an 8-point pass weighs input 0 by 8, input 4 by +-8,
  // inputs 2 and 6 by 10 and 4 in some order, and inputs 1, 3, 5 and 7 by
  // 10, 9, 6 and 2 in some order. Each weight is applied to an input picked
  // by this plan, and a negative weight to the input's complement. The
  // complement is one less than the negation, so the correction adds back
  // the sum of the negated weights.
  typedef struct packed {
    logic       swap_even;    // 10 on input 6, 4 on input 2
    logic       negate_8;
    logic       negate_even10;
    logic       negate_even4;
    logic [1:0] pick_10;      // odd input 2k+1 taking each weight
    logic [1:0] pick_9;
    logic [1:0] pick_6;
    logic [1:0] pick_2;
    logic       negate_10;
    logic       negate_9;
    logic       negate_6;
    logic       negate_2;
    logic [5:0] correction;
  } row_plan_t;

  function automatic row_plan_t plan_row(input int i);
    row_plan_t plan;
    int        weight;
    int        correction;
    plan = '0;
    correction = 0;
    weight = transform_entry(4, i);
    plan.negate_8 = weight < 0;
    weight = transform_entry(2, i);
    plan.swap_even = weight == 4 || weight == -4;
    for (int v = 2; v < 8; v += 4) begin
      weight = transform_entry(v, i);
      if (weight == 10 || weight == -10) begin
        plan.negate_even10 = weight < 0;
      end else begin
        plan.negate_even4 = weight < 0;
      end
      if (weight < 0) begin
        correction -= weight;
      end
    end
    if (plan.negate_8) begin
      correction += 8;
    end
    for (int v = 1; v < 8; v += 2) begin
      weight = transform_entry(v, i);
      case (weight < 0 ? -weight : weight)
        10: begin
          plan.pick_10 = 2'(v / 2);
          plan.negate_10 = weight < 0;
        end
        9: begin
          plan.pick_9 = 2'(v / 2);
          plan.negate_9 = weight < 0;
        end
        6: begin
          plan.pick_6 = 2'(v / 2);
          plan.negate_6 = weight < 0;
        end
        default: begin
          plan.pick_2 = 2'(v / 2);
          plan.negate_2 = weight < 0;
        end
      endcase
      if (weight < 0) begin
        correction -= weight;
      end
    end
    plan.correction = 6'(correction);
    return plan;
  endfunction

  localparam row_plan_t ROW_PLAN [8] = '{
    plan_row(0), plan_row(1), plan_row(2), plan_row(3),
    plan_row(4), plan_row(5), plan_row(6), plan_row(7)
  };

  // ---------------------------------------------------------------------
  // BEAT SEQUENCE
  // ---------------------------------------------------------------------

  // Beats 0 to 15 are the horizontal pass and beats 16 to 31 the vertical
  // pass, both with row_index = beat[3:1] and half = beat[0]. A horizontal
  // beat reads row row_index of W and gives outputs 4 * half to 4 * half + 3
  // of that row. Rows 0 to 3 are complete once word 14 is in, so beat 0 runs
  // as word 15 arrives. A vertical beat gives row row_index of E, columns
  // 4 * half to 4 * half + 3, in raster order.
  logic       beat_active;
  logic [4:0] beat_count;
  logic       beat_valid;
  logic [4:0] beat;
  logic       vertical;
  logic       half;
  logic [2:0] row_index;
  winner_t    block_win;

  assign beat_valid = (d_valid & d_last) | beat_active;
  assign beat = beat_active ? beat_count : 5'd0;
  assign vertical = beat[4];
  assign half = beat[0];
  assign row_index = beat[3:1];

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_count <= 5'd0;
    end else if (beat_valid) begin
      beat_active <= beat != 5'd31;
      beat_count <= beat + 5'd1;
    end
  end

  logic block_win_clk;
  logic e_win_clk;

  rdo_clock_gate u_block_win_gate (
    .clk         (win_clk),
    .enable      (d_valid & d_first),
    .test_enable (test_enable),
    .gated_clk   (block_win_clk)
  );

  always_ff @(posedge block_win_clk) begin
    block_win <= d_win;
  end

  rdo_clock_gate u_e_win_gate (
    .clk         (win_clk),
    .enable      (d_valid & d_last),
    .test_enable (test_enable),
    .gated_clk   (e_win_clk)
  );

  always_ff @(posedge e_win_clk) begin
    e_win <= block_win;
  end

  // ---------------------------------------------------------------------
  // ARRAY
  // ---------------------------------------------------------------------

  // Entry [u][v] takes W[v][u] from the gathered words and later G[v][u]
  // from the horizontal pass. A row's results are written only after its
  // second beat has read it, so they never replace a coefficient that is
  // still needed. The quantizer's block interval keeps the next block's
  // words off the entries until the vertical pass has read them.
  logic signed [18:0] entry [8][8];
  logic               result_write;
  logic [3:0]         result_beat;
  logic signed [18:0] result [4];

  for (genvar u = 0; u < 8; u++) begin : g_column
    for (genvar v = 0; v < 8; v++) begin : g_entry
      logic               entry_clk;
      logic               word_write;
      logic               row_write;
      logic signed [18:0] value;

      assign word_write = d_valid & (d_word == 4'(2 * u + v / 4));
      assign row_write = result_write & (result_beat == 4'(2 * v + u / 4));

      rdo_clock_gate u_entry_gate (
        .clk        (win_clk),
        .enable     (word_write | row_write),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (result_write) begin
          value <= result[u % 4];
        end else begin
          value <= 19'($signed(d_coef[16 * (v % 4) +: 16]));
        end
      end

      assign entry[u][v] = value;
    end
  end

  // ---------------------------------------------------------------------
  // WEIGHTED SUMS
  // ---------------------------------------------------------------------

  row_plan_t          plan [4];
  logic signed [18:0] x [4][8];
  logic signed [23:0] row0 [4];
  logic signed [23:0] row4 [4];
  logic signed [23:0] even10 [4];
  logic signed [23:0] even4 [4];
  logic signed [23:0] odd10 [4];
  logic signed [23:0] odd9 [4];
  logic signed [23:0] odd6 [4];
  logic signed [23:0] odd2 [4];
  logic signed [23:0] even_part [4];
  logic signed [23:0] odd_part [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      // Horizontal lanes share one row of W and each take their own output;
      // vertical lanes take one column of G each and share the output row.
      plan[k] = vertical ? ROW_PLAN[row_index] : ROW_PLAN[{half, 2'(k)}];
      for (int v = 0; v < 8; v++) begin
        x[k][v] = vertical ? entry[{half, 2'(k)}][v] : entry[v][row_index];
      end
      row0[k] = 24'(x[k][0]);
      row4[k] = 24'($signed(x[k][4] ^ {19{plan[k].negate_8}}));
      even10[k] = 24'($signed((plan[k].swap_even ? x[k][6] : x[k][2]) ^ {19{plan[k].negate_even10}}));
      even4[k] = 24'($signed((plan[k].swap_even ? x[k][2] : x[k][6]) ^ {19{plan[k].negate_even4}}));
      odd10[k] = 24'($signed(x[k][{plan[k].pick_10, 1'b1}] ^ {19{plan[k].negate_10}}));
      odd9[k] = 24'($signed(x[k][{plan[k].pick_9, 1'b1}] ^ {19{plan[k].negate_9}}));
      odd6[k] = 24'($signed(x[k][{plan[k].pick_6, 1'b1}] ^ {19{plan[k].negate_6}}));
      odd2[k] = 24'($signed(x[k][{plan[k].pick_2, 1'b1}] ^ {19{plan[k].negate_2}}));
      even_part[k] = ((row0[k] + row4[k]) <<< 3) + even10[k] * 24'sd10 + (even4[k] <<< 2)
                     + $signed({18'd0, plan[k].correction}) + (vertical ? 24'sd64 : 24'sd4);
      odd_part[k] = odd10[k] * 24'sd10 + odd9[k] * 24'sd9 + odd6[k] * 24'sd6 + (odd2[k] <<< 1);
    end
  end

  logic               sum_valid;
  logic               sum_vertical;
  logic [3:0]         sum_beat;
  logic signed [23:0] sum_even [4];
  logic signed [23:0] sum_odd [4];
  logic signed [24:0] total [4];
  logic               sum_clk;

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
    end
  end

  // Outside the beats the sums hold, and nothing reads them without sum_valid
  rdo_clock_gate u_sum_gate (
    .clk         (win_clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_vertical <= vertical;
    sum_beat <= beat[3:0];
    sum_even <= even_part;
    sum_odd <= odd_part;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = 25'(sum_even[k]) + 25'(sum_odd[k]);
      result[k] = 19'(total[k] >>> 3);
    end
  end

  assign result_write = sum_valid & ~sum_vertical;
  assign result_beat = sum_beat;

  // ---------------------------------------------------------------------
  // RESULTS
  // ---------------------------------------------------------------------

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= sum_valid & sum_vertical;
    end
  end

  // The reconstruction takes the residual, its beat and its last flag only
  // with e_valid
  logic sample_clk;

  rdo_clock_gate u_sample_gate (
    .clk         (win_clk),
    .enable      (sum_valid & sum_vertical),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < 4; k++) begin
      e_sample[18*k +: 18] <= 18'(total[k] >>> 7);
    end
    e_beat <= sum_beat;
    e_last <= sum_beat == 4'd15;
  end

  // A word of the next block may only land on an entry that no vertical
  // beat of this block reads again. Entry column u is read last in beat
  // 30 + u / 4.
  next_block_after_reads : assert property (
    @(posedge win_clk) disable iff (rst_n !== 1'b1)
    !(d_valid && beat_active) || (vertical && beat >= 5'd30 + 5'(d_word[3]))
  );

endmodule
