// Forward AVS 8x8 integer transform of one residual form, four or two samples a cycle.
module rdo_fwd_transform #(
  parameter int IN_WIDTH = 9,
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [LANES*IN_WIDTH-1:0] in_sample,
  input  logic [3:0]                in_tag,
  output logic                      out_valid,
  output logic [3:0]                out_word,
  output logic                      out_half,
  output logic [16*LANES-1:0]       out_coef,
  output logic                      out_last,
  output logic [3:0]                out_tag
);

  localparam int PAIR_WIDTH = IN_WIDTH + 1;  // sums and differences of row samples
  localparam int COLUMN_PAIR_WIDTH = 17;     // sums and differences of row outputs
  localparam int SUM_WIDTH = 22;             // column sums before the shift of 6
  localparam int PHASES = 8 / LANES;         // cycles for the eight outputs of a row or column
  localparam int COUNT_WIDTH = $clog2(64 / LANES);
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'(64 / LANES - 1);

  typedef logic [SUM_WIDTH-1:0] sum_t;
  typedef logic [3:0][SUM_WIDTH-1:0] lanes_t;
  typedef logic [3:0][15:0] results_t;
  typedef logic [1:0][SUM_WIDTH-1:0] pair_lanes_t;
  typedef logic [1:0][15:0] pair_results_t;
  typedef logic [LANES-1:0][15:0] beat_results_t;

  // Four outputs of the 8-point butterfly from the pair sums (even) and
  // differences (odd). Phase 0 gives outputs 0 to 3 and phase 1 outputs 4 to 7
  // on the same adders with permuted inputs. A negated input is taken as its
  // complement, and the missing ones are added in as a constant.
  function automatic lanes_t half_butterfly(input lanes_t even, input lanes_t odd, input logic phase,
                                            input sum_t bias);
    sum_t   flip;
    sum_t   even_sum;
    sum_t   alpha;
    sum_t   beta;
    sum_t   f0;
    sum_t   f1;
    sum_t   f2;
    sum_t   f3;
    sum_t   g0;
    sum_t   g1;
    sum_t   g2;
    sum_t   g3;
    lanes_t lane;

    flip = {SUM_WIDTH{phase}};

    // outputs 0 and 4: 8 8 8 8 and 8 -8 -8 8
    even_sum = even[0] + even[3] + (even[1] ^ flip) + (even[2] ^ flip) + (phase ? sum_t'(2) : sum_t'(0));
    lane[0] = (even_sum << 3) + bias;

    // outputs 2 and 6: 10 4 -4 -10 and 4 -10 10 -4
    alpha = (phase ? even[2] : even[0]) - (phase ? even[1] : even[3]);
    beta = (phase ? even[0] : even[1]) - (phase ? even[3] : even[2]);
    lane[2] = (alpha << 3) + (alpha << 1) + (beta << 2) + bias;

    // outputs 1 and 5: 10 9 6 2 on (o0, o1, o2, o3) and on (-o1, o3, o0, o2)
    f0 = phase ? ~odd[1] : odd[0];
    f1 = phase ? odd[3] : odd[1];
    f2 = phase ? odd[0] : odd[2];
    f3 = phase ? odd[2] : odd[3];
    lane[1] = (f0 << 3) + (f0 << 1) + (phase ? sum_t'(10) : sum_t'(0))
            + (f1 << 3) + f1
            + (f2 << 2) + (f2 << 1)
            + (f3 << 1)
            + bias;

    // outputs 3 and 7: 9 -2 -10 -6 on (o0, o1, o2, o3) and on (o2, -o0, o3, o1)
    g0 = phase ? odd[2] : odd[0];
    g1 = phase ? ~odd[0] : odd[1];
    g2 = phase ? odd[3] : odd[2];
    g3 = phase ? odd[1] : odd[3];
    lane[3] = (g0 << 3) + g0
            - (g1 << 1) - (phase ? sum_t'(2) : sum_t'(0))
            - (g2 << 3) - (g2 << 1)
            - (g3 << 2) - (g3 << 1)
            + bias;

    return lane;
  endfunction

  // Row outputs are exact in 16 bits
  function automatic results_t row_butterfly(input lanes_t even, input lanes_t odd, input logic phase);
    lanes_t   lane;
    results_t result;
    lane = half_butterfly(even, odd, phase, sum_t'(0));
    for (int l = 0; l < 4; l++) begin
      result[l] = lane[l][15:0];
    end
    return result;
  endfunction

  // Column outputs are rounded by a shift of 6
  function automatic results_t column_butterfly(input lanes_t even, input lanes_t odd, input logic phase);
    lanes_t   lane;
    results_t result;
    lane = half_butterfly(even, odd, phase, sum_t'(32));
    for (int l = 0; l < 4; l++) begin
      result[l] = lane[l][21:6];
    end
    return result;
  endfunction

  // One of four operands by a one-hot step
  function automatic sum_t pick(input logic [3:0] step, input sum_t a, input sum_t b, input sum_t c, input sum_t d);
    return ({SUM_WIDTH{step[0]}} & a) | ({SUM_WIDTH{step[1]}} & b)
         | ({SUM_WIDTH{step[2]}} & c) | ({SUM_WIDTH{step[3]}} & d);
  endfunction

  // Outputs 2p and 2p+1 of the 8-point butterfly at step p, one even and one
  // odd lane, each a sum of eight shifted operands picked by the step. A
  // negated input is taken as its complement, and the missing ones are added
  // in as a constant.
  function automatic pair_lanes_t quarter_butterfly(input lanes_t even, input lanes_t odd, input logic [3:0] step,
                                                    input sum_t bias);
    sum_t        v0;
    sum_t        v1;
    sum_t        v2;
    sum_t        v3;
    sum_t        v4;
    sum_t        v5;
    sum_t        v6;
    sum_t        v7;
    sum_t        even_fix;
    sum_t        f0;
    sum_t        f1;
    sum_t        f2;
    sum_t        f3;
    sum_t        odd_fix;
    pair_lanes_t lane;

    // outputs 0, 2, 4 and 6: 8 8 8 8, 10 4 -4 -10, 8 -8 -8 8 and 4 -10 10 -4,
    // as weight 8 on four operands, 2 on two and 4 on two
    v0 = pick(step, even[0], even[0], even[0], ~even[1]);
    v1 = pick(step, even[1], ~even[3], ~even[1], even[2]);
    v2 = pick(step, even[2], '0, ~even[2], '0);
    v3 = pick(step, even[3], '0, even[3], '0);
    v4 = pick(step, '0, even[0], '0, ~even[1]);
    v5 = pick(step, '0, ~even[3], '0, even[2]);
    v6 = pick(step, '0, even[1], '0, even[0]);
    v7 = pick(step, '0, ~even[2], '0, ~even[3]);
    even_fix = pick(step, '0, sum_t'(14), sum_t'(16), sum_t'(14));
    lane[0] = (v0 << 3) + (v1 << 3) + (v2 << 3) + (v3 << 3)
            + (v4 << 1) + (v5 << 1)
            + (v6 << 2) + (v7 << 2)
            + even_fix + bias;

    // outputs 1, 3, 5 and 7: 10 9 6 2 on (o0, o1, o2, o3), (-o2, o0, -o3, -o1),
    // (-o1, o3, o0, o2) and (-o3, o2, -o1, o0)
    f0 = pick(step, odd[0], ~odd[2], ~odd[1], ~odd[3]);
    f1 = pick(step, odd[1], odd[0], odd[3], odd[2]);
    f2 = pick(step, odd[2], ~odd[3], odd[0], ~odd[1]);
    f3 = pick(step, odd[3], ~odd[1], odd[2], odd[0]);
    odd_fix = pick(step, '0, sum_t'(18), sum_t'(10), sum_t'(16));
    lane[1] = (f0 << 3) + (f0 << 1)
            + (f1 << 3) + f1
            + (f2 << 2) + (f2 << 1)
            + (f3 << 1)
            + odd_fix + bias;

    return lane;
  endfunction

  function automatic pair_results_t row_quarter(input lanes_t even, input lanes_t odd, input logic [3:0] step);
    pair_lanes_t   lane;
    pair_results_t result;
    lane = quarter_butterfly(even, odd, step, sum_t'(0));
    for (int l = 0; l < 2; l++) begin
      result[l] = lane[l][15:0];
    end
    return result;
  endfunction

  function automatic pair_results_t column_quarter(input lanes_t even, input lanes_t odd, input logic [3:0] step);
    pair_lanes_t   lane;
    pair_results_t result;
    lane = quarter_butterfly(even, odd, step, sum_t'(32));
    for (int l = 0; l < 2; l++) begin
      result[l] = lane[l][21:6];
    end
    return result;
  endfunction

  // BEAT POSITION
  // At two lanes a beat is a quarter row, so a row takes four beats.
  logic [COUNT_WIDTH-1:0] beat;            // next beat of the candidate
  logic [COUNT_WIDTH-1:0] beat_now;
  logic                   first_half_load;
  logic                   second_half_load;
  logic                   write_parity;    // direction of the block being written

  assign beat_now = in_first ? '0 : beat;

  if (LANES == 4) begin : g_four_load
    assign first_half_load = in_valid & ~beat_now[0];
    assign second_half_load = in_valid & beat_now[0];
  end else begin : g_two_load
    assign first_half_load = in_valid & ~beat_now[1];
    assign second_half_load = in_valid & (beat_now[1:0] == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      write_parity <= 1'b0;
    end else if (in_valid) begin
      beat <= beat_now + COUNT_WIDTH'(1);
      if (in_last) begin
        write_parity <= ~write_parity;
      end
    end
  end

  // FIRST HALF OF A ROW
  logic                  first_half_clk;
  logic [4*IN_WIDTH-1:0] first_half;
  logic [4*IN_WIDTH-1:0] first_half_next;
  logic [4*IN_WIDTH-1:0] second_half;

  rdo_clock_gate u_first_half_gate (
    .clk        (clk),
    .enable     (first_half_load),
    .test_enable(test_enable),
    .gated_clk  (first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    first_half <= first_half_next;
  end

  if (LANES == 4) begin : g_four_half
    assign first_half_next = in_sample;
    assign second_half = in_sample;
  end else begin : g_two_half
    // Quarters 0 and 1 shift into the first half from the top, and quarter 2
    // waits here for quarter 3.
    logic                  third_quarter_clk;
    logic [2*IN_WIDTH-1:0] third_quarter;

    rdo_clock_gate u_third_quarter_gate (
      .clk        (clk),
      .enable     (in_valid & (beat_now[1:0] == 2'd2)),
      .test_enable(test_enable),
      .gated_clk  (third_quarter_clk)
    );

    always_ff @(posedge third_quarter_clk) begin
      third_quarter <= in_sample;
    end

    assign first_half_next = {in_sample, first_half[4*IN_WIDTH-1:2*IN_WIDTH]};
    assign second_half = {in_sample, third_quarter};
  end

  // ROW PAIRS
  logic                        row_clk;
  logic [3:0][PAIR_WIDTH-1:0]  row_even;
  logic [3:0][PAIR_WIDTH-1:0]  row_odd;
  logic [7:0]                  row_select;   // one-hot row within the block
  logic                        row_parity;
  logic                        row_last;
  logic [3:0]                  row_tag;
  logic [PHASES-1:0]           row_phase;    // bit k: outputs k * LANES and up this cycle

  rdo_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (second_half_load),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 4; k++) begin
      row_even[k] <= PAIR_WIDTH'($signed(first_half[k*IN_WIDTH +: IN_WIDTH]))
                   + PAIR_WIDTH'($signed(second_half[(3-k)*IN_WIDTH +: IN_WIDTH]));
      row_odd[k] <= PAIR_WIDTH'($signed(first_half[k*IN_WIDTH +: IN_WIDTH]))
                  - PAIR_WIDTH'($signed(second_half[(3-k)*IN_WIDTH +: IN_WIDTH]));
    end
    row_select <= 8'b1 << beat_now[COUNT_WIDTH-1 -: 3];
    row_parity <= write_parity;
    row_last <= in_last;
    row_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_phase <= '0;
    end else begin
      row_phase <= {row_phase[PHASES-2:0], second_half_load};
    end
  end

  // ROW OUTPUTS
  // At two lanes each output feeds twice as many entries, so the outputs are
  // registered before they fan out and the array writes a cycle later.
  lanes_t            row_even_wide;
  lanes_t            row_odd_wide;
  beat_results_t     array_result;
  logic [PHASES-1:0] array_phase;
  logic [7:0]        array_select;
  logic [7:0]        array_line;        // copy of array_select for the write isolation
  logic              array_parity;
  logic              array_last;
  logic [3:0]        array_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_even_wide[k] = SUM_WIDTH'($signed(row_even[k]));
      row_odd_wide[k] = SUM_WIDTH'($signed(row_odd[k]));
    end
  end

  if (LANES == 4) begin : g_four_row
    assign array_result = row_butterfly(row_even_wide, row_odd_wide, row_phase[1]);
    assign array_phase = row_phase;
    assign array_select = row_select;
    assign array_parity = row_parity;
    assign array_last = row_last;
    assign array_tag = row_tag;

    always_ff @(posedge row_clk) begin
      array_line <= 8'b1 << beat_now[COUNT_WIDTH-1 -: 3];
    end
  end else begin : g_two_row
    logic result_clk;
    logic array_clk;

    rdo_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (|row_phase),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      array_result <= row_quarter(row_even_wide, row_odd_wide, row_phase);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        array_phase <= '0;
      end else begin
        array_phase <= row_phase;
      end
    end

    // Taken at the first step of a row and held through its four writes
    rdo_clock_gate u_array_gate (
      .clk        (clk),
      .enable     (row_phase[0]),
      .test_enable(test_enable),
      .gated_clk  (array_clk)
    );

    always_ff @(posedge array_clk) begin
      array_select <= row_select;
      array_line <= row_select;
      array_parity <= row_parity;
      array_last <= row_last;
      array_tag <= row_tag;
    end
  end

  // TRANSPOSE ARRAY
  // An even block writes its row r into entries (r, u), an odd block into
  // entries (u, r). The column pass reads the other way, and each entry has its
  // own clock gate in place of a hold multiplexer. A row output is at most 64
  // times the largest sample, so an entry keeps IN_WIDTH + 6 bits and the read
  // extends the sign.
  localparam int ENTRY_WIDTH = IN_WIDTH + 6;

  typedef logic signed [ENTRY_WIDTH-1:0] entry_t;

  logic [15:0] entry [8][8];

  // WRITE ISOLATION
  // Each half line of four entries sees the row outputs only in a cycle in
  // which one of its entries can be written, and zero otherwise, so that the D
  // pins of the entries that do not load stay still. The terms take the line
  // from array_line and not from array_select, to keep them off the entry
  // clock enables.
  localparam int HALF_PHASES = 4 / LANES;   // phases that write one half of a row

  logic [1:0]    phase_half;
  logic [1:0]    line_half;
  beat_results_t half_result [8][2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      phase_half[h] = |array_phase[h*HALF_PHASES +: HALF_PHASES];
      line_half[h] = |array_line[4*h +: 4];
    end
    for (int p = 0; p < 8; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (array_parity ? (array_phase[p/LANES] & line_half[h]) : (array_line[p] & phase_half[h])) begin
          half_result[p][h] = array_result;
        end else begin
          half_result[p][h] = '0;
        end
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_line
    for (genvar q = 0; q < 8; q++) begin : g_entry
      // Row outputs 0 and 4 are multiples of 8 and outputs 2 and 6 are even,
      // so an entry fed only by them does not store its low zero bits.
      localparam int ZERO_BITS = (p % 4 == 0 && q % 4 == 0) ? 3 : (p % 2 == 0 && q % 2 == 0) ? 1 : 0;

      logic                entry_clk;
      logic                entry_write;
      logic [15:0]         entry_data;
      logic [ENTRY_WIDTH-1:ZERO_BITS] value;

      assign entry_write = array_parity ? (array_phase[p/LANES] & array_select[q])
                                        : (array_phase[q/LANES] & array_select[p]);
      assign entry_data = array_parity ? half_result[p][q/4][p%LANES] : half_result[p][q/4][q%LANES];

      rdo_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= entry_data[ENTRY_WIDTH-1:ZERO_BITS];
      end

      assign entry[p][q] = 16'(entry_t'(ENTRY_WIDTH'(value) << ZERO_BITS));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_result_range
    row_result_fits : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      !(|array_phase) || 16'(entry_t'(array_result[l][ENTRY_WIDTH-1:0])) == array_result[l]
    );
  end

  // COLUMN SCHEDULE
  // Column u of a block is read once, in the cycle in which the next block may
  // overwrite it, so the read must not move later than the row writes.
  logic                   column_start;
  logic                   column_active;
  logic [COUNT_WIDTH-1:0] column_count;    // position in the column pass
  logic                   column_parity;
  logic [3:0]             column_tag;
  logic                   column_read;

  assign column_start = array_phase[PHASES-1] & array_last;
  assign column_read = column_active & (column_count[PHASES/2-1:0] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_count <= '0;
    end else if (column_start) begin
      column_active <= 1'b1;
      column_count <= '0;
    end else if (column_active) begin
      column_active <= column_count != LAST_COUNT;
      column_count <= column_count + COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      column_parity <= array_parity;
      column_tag <= array_tag;
    end
  end

  // COLUMN READ
  logic [2:0]  column_index;
  logic [15:0] column_value [8];

  assign column_index = column_count[COUNT_WIDTH-1 -: 3];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_value[k] = column_parity ? entry[column_index][k] : entry[k][column_index];
    end
  end

  // COLUMN PAIRS
  logic                              column_clk;
  logic [3:0][COLUMN_PAIR_WIDTH-1:0] column_even;
  logic [3:0][COLUMN_PAIR_WIDTH-1:0] column_odd;
  logic                              pair_valid;
  logic [3:0]                        pair_word;
  logic                              pair_last;
  logic [3:0]                        pair_tag;

  rdo_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (column_read),
    .test_enable(test_enable),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int k = 0; k < 4; k++) begin
      column_even[k] <= COLUMN_PAIR_WIDTH'($signed(column_value[k]))
                      + COLUMN_PAIR_WIDTH'($signed(column_value[7-k]));
      column_odd[k] <= COLUMN_PAIR_WIDTH'($signed(column_value[k]))
                     - COLUMN_PAIR_WIDTH'($signed(column_value[7-k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= column_active;
      pair_last <= column_active & (column_count == LAST_COUNT);
    end
  end

  always_ff @(posedge clk) begin
    pair_tag <= column_tag;
  end

  // COLUMN OUTPUTS
  lanes_t        column_even_wide;
  lanes_t        column_odd_wide;
  beat_results_t column_result;
  logic          output_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_even_wide[k] = SUM_WIDTH'($signed(column_even[k]));
      column_odd_wide[k] = SUM_WIDTH'($signed(column_odd[k]));
    end
  end

  // A storage word leaves in two beats at two lanes, lanes 0 and 1 first
  if (LANES == 4) begin : g_four_column
    always_ff @(posedge clk) begin
      pair_word <= column_count;
    end

    assign column_result = column_butterfly(column_even_wide, column_odd_wide, pair_word[0]);
    assign out_half = 1'b0;
  end else begin : g_two_column
    logic       pair_half;
    logic [3:0] pair_step;     // one-hot output pair of the column

    always_ff @(posedge clk) begin
      {pair_word, pair_half} <= column_count;
      pair_step <= 4'b1 << column_count[1:0];
      out_half <= pair_half;
    end

    assign column_result = column_quarter(column_even_wide, column_odd_wide, pair_step);
  end

  rdo_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_coef <= column_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= pair_valid;
      out_last <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= pair_word;
    out_tag <= pair_tag;
  end

endmodule
