// Forward AVS 8x8 integer transform of one residual form, four samples a cycle.
module rdo_fwd_transform #(
  parameter int IN_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [4*IN_WIDTH-1:0] in_sample,
  input  logic [3:0]            in_tag,
  output logic                  out_valid,
  output logic [3:0]            out_word,
  output logic [63:0]           out_coef,
  output logic                  out_last,
  output logic [3:0]            out_tag
);

  localparam int PAIR_WIDTH = IN_WIDTH + 1;  // sums and differences of row samples
  localparam int COLUMN_PAIR_WIDTH = 17;     // sums and differences of row outputs
  localparam int SUM_WIDTH = 22;             // column sums before the shift of 6

  typedef logic [SUM_WIDTH-1:0] sum_t;
  typedef logic [3:0][SUM_WIDTH-1:0] lanes_t;
  typedef logic [3:0][15:0] results_t;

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

  // BEAT POSITION
  logic [3:0] beat;            // next beat of the candidate
  logic [3:0] beat_now;
  logic       first_half_load;
  logic       second_half_load;
  logic       write_parity;    // direction of the block being written

  assign beat_now = in_first ? 4'd0 : beat;
  assign first_half_load = in_valid & ~beat_now[0];
  assign second_half_load = in_valid & beat_now[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
      write_parity <= 1'b0;
    end else if (in_valid) begin
      beat <= beat_now + 4'd1;
      if (in_last) begin
        write_parity <= ~write_parity;
      end
    end
  end

  // FIRST HALF OF A ROW
  logic                  first_half_clk;
  logic [4*IN_WIDTH-1:0] first_half;

  rdo_clock_gate u_first_half_gate (
    .clk        (clk),
    .enable     (first_half_load),
    .test_enable(test_enable),
    .gated_clk  (first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    first_half <= in_sample;
  end

  // ROW PAIRS
  logic                        row_clk;
  logic [3:0][PAIR_WIDTH-1:0]  row_even;
  logic [3:0][PAIR_WIDTH-1:0]  row_odd;
  logic [7:0]                  row_select;   // one-hot row within the block
  logic                        row_parity;
  logic                        row_last;
  logic [3:0]                  row_tag;
  logic [1:0]                  row_phase;    // [0]: outputs 0..3 this cycle, [1]: outputs 4..7

  rdo_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (second_half_load),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 4; k++) begin
      row_even[k] <= PAIR_WIDTH'($signed(first_half[k*IN_WIDTH +: IN_WIDTH]))
                   + PAIR_WIDTH'($signed(in_sample[(3-k)*IN_WIDTH +: IN_WIDTH]));
      row_odd[k] <= PAIR_WIDTH'($signed(first_half[k*IN_WIDTH +: IN_WIDTH]))
                  - PAIR_WIDTH'($signed(in_sample[(3-k)*IN_WIDTH +: IN_WIDTH]));
    end
    row_select <= 8'b1 << beat_now[3:1];
    row_parity <= write_parity;
    row_last <= in_last;
    row_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_phase <= 2'b00;
    end else begin
      row_phase <= {row_phase[0], second_half_load};
    end
  end

  // ROW OUTPUTS
  lanes_t   row_even_wide;
  lanes_t   row_odd_wide;
  results_t row_result;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_even_wide[k] = SUM_WIDTH'($signed(row_even[k]));
      row_odd_wide[k] = SUM_WIDTH'($signed(row_odd[k]));
    end
    row_result = row_butterfly(row_even_wide, row_odd_wide, row_phase[1]);
  end

  // TRANSPOSE ARRAY
  // An even block writes its row r into entries (r, u), an odd block into
  // entries (u, r). The column pass reads the other way, and each entry has its
  // own clock gate in place of a hold multiplexer.
  logic [15:0] entry [8][8];

  for (genvar p = 0; p < 8; p++) begin : g_line
    for (genvar q = 0; q < 8; q++) begin : g_entry
      // Row outputs 0 and 4 are multiples of 8 and outputs 2 and 6 are even,
      // so an entry fed only by them does not store its low zero bits.
      localparam int ZERO_BITS = (p % 4 == 0 && q % 4 == 0) ? 3 : (p % 2 == 0 && q % 2 == 0) ? 1 : 0;

      logic                entry_clk;
      logic                entry_write;
      logic [15:0]         entry_data;
      logic [15:ZERO_BITS] value;

      assign entry_write = row_parity ? (row_phase[p/4] & row_select[q]) : (row_phase[q/4] & row_select[p]);
      assign entry_data = row_parity ? row_result[p%4] : row_result[q%4];

      rdo_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= (16 - ZERO_BITS)'(entry_data >> ZERO_BITS);
      end

      assign entry[p][q] = 16'(value) << ZERO_BITS;
    end
  end

  // COLUMN SCHEDULE
  // Column u of a block is read once, in the cycle in which the next block may
  // overwrite it, so the read must not move later than the row writes.
  logic       column_start;
  logic       column_active;
  logic [3:0] column_count;    // storage word in the column pass
  logic       column_parity;
  logic [3:0] column_tag;
  logic       column_read;

  assign column_start = row_phase[1] & row_last;
  assign column_read = column_active & ~column_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_count <= 4'd0;
    end else if (column_start) begin
      column_active <= 1'b1;
      column_count <= 4'd0;
    end else if (column_active) begin
      column_active <= column_count != 4'd15;
      column_count <= column_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      column_parity <= row_parity;
      column_tag <= row_tag;
    end
  end

  // COLUMN READ
  logic [2:0]  column_index;
  logic [15:0] column_value [8];

  assign column_index = column_count[3:1];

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
      pair_last <= column_active & (column_count == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    pair_word <= column_count;
    pair_tag <= column_tag;
  end

  // COLUMN OUTPUTS
  lanes_t   column_even_wide;
  lanes_t   column_odd_wide;
  results_t column_result;
  logic     output_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_even_wide[k] = SUM_WIDTH'($signed(column_even[k]));
      column_odd_wide[k] = SUM_WIDTH'($signed(column_odd[k]));
    end
    column_result = column_butterfly(column_even_wide, column_odd_wide, pair_word[0]);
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
