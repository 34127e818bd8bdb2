// Candidate intake: framing, source reads, prediction writes and both residuals.
module rdo_cand_intake
  import rdo_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  // Tag bits 71:70 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        in_ready,
  input  logic [6:0]  slot_fill0,
  input  logic [6:0]  slot_fill1,
  input  logic        slot_release_pulse,
  input  logic        slot_release_id,
  output logic        orig_read,
  output logic [7:0]  orig_address,
  input  logic [31:0] orig_read_data,
  output logic        bg_read,
  output logic [7:0]  bg_address,
  input  logic [31:0] bg_read_data,
  output logic        pred_write,
  output logic [7:0]  pred_address,
  output logic [31:0] pred_ord_data,
  output logic [31:0] pred_bd_data,
  input  logic        region_available,
  input  logic [2:0]  region_id,
  output logic        region_take,
  input  logic        bank_ok,
  input  logic        next_mb_bank,
  output logic        mb_start_pulse,
  input  logic        bank_valid,
  output logic        block_start_pulse,
  output logic        block_start_bank,
  input  logic        decision_room,
  output logic                          res_valid,
  output logic                          res_first,
  output logic                          res_last,
  output logic [9*SAMPLES_PER_CYCLE-1:0]  res_ord,
  output logic [10*SAMPLES_PER_CYCLE-1:0] res_bd,
  output logic [3:0]                    res_tag,
  output logic        candidate_valid,
  output candidate_t  candidate,
  output logic        candidate_pulse,
  output logic        error_pulse
);

  localparam int MAX_CANDIDATES = SAMPLES_PER_CYCLE;

  // TAG FIELDS
  logic [3:0] tag_mode;
  logic       tag_last;
  logic       tag_mb_start;

  assign tag_mode = in_data[67:64];
  assign tag_last = in_data[68];
  assign tag_mb_start = in_data[69];

  // FRAMING STATE
  logic       aligned;          // a macroblock start has been seen since reset
  logic       expect_mb;        // the next candidate starts a macroblock
  logic [2:0] block;
  logic [3:0] beat;
  logic [2:0] candidates;       // candidates so far in this block, saturating
  logic       read_slot;
  logic       mb_bank;
  logic [2:0] region;
  logic [3:0] mode;
  logic       last_candidate;

  // BEAT CONDITIONS
  logic       first_beat;
  logic       drop;             // out of step after a reset: accept and discard
  logic       starts_mb;
  logic       starts_block;
  logic [6:0] fill;
  logic       source_present;
  logic       pace_open;
  logic       can_take;
  logic       accept;
  logic       use_bank;
  logic [2:0] use_region;
  logic [2:0] use_block;

  assign first_beat = (beat == 4'd0);
  assign drop = ~aligned & ~(first_beat & tag_mb_start);
  assign starts_mb = first_beat & (expect_mb | ~aligned);
  assign starts_block = first_beat & (candidates == 3'd0 | starts_mb);
  assign use_block = starts_mb ? 3'd0 : block;
  assign fill = read_slot ? slot_fill1 : slot_fill0;
  // A slot that this intake has finished with still reads full until the
  // reconstruction releases it, so its old contents are never taken as new.
  logic [1:0] slot_done;

  assign source_present = (fill > {use_block, beat}) & ~slot_done[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release_pulse && slot_release_id == slot[0]) begin
          slot_done[slot] <= 1'b0;
        end else if (accept && beat == 4'd15 && last_candidate && block == 3'd5 && read_slot == slot[0]) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  // PACING
  // At two samples a cycle each beat feeds the transforms for two cycles, so
  // the cycle after an accepted beat takes none.
  if (SAMPLES_PER_CYCLE == 4) begin : g_four_pace
    assign pace_open = 1'b1;
  end else begin : g_two_pace
    logic pace_hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace_hold <= 1'b0;
      end else begin
        pace_hold <= accept;
      end
    end

    assign pace_open = ~pace_hold;
  end

  always_comb begin
    can_take = bank_valid & source_present & pace_open;
    if (first_beat) begin
      can_take = can_take & region_available;
    end
    if (starts_block) begin
      can_take = can_take & decision_room;
    end
    if (starts_mb) begin
      can_take = can_take & bank_ok;
    end
  end

  assign in_ready = bank_valid & (drop | can_take);
  assign accept = in_valid & in_ready & ~drop;

  assign use_bank = starts_mb ? next_mb_bank : mb_bank;
  assign use_region = first_beat ? region_id : region;

  // SRAM ACCESSES
  // The source words are read in the accept cycle and return two cycles later
  assign orig_read = accept;
  assign orig_address = {read_slot, use_block, beat};
  assign bg_read = accept;
  assign bg_address = {read_slot, use_block, beat};
  assign pred_write = accept;
  assign pred_address = {1'b0, use_region, beat};
  assign pred_ord_data = in_data[31:0];
  assign pred_bd_data = in_data[63:32];

  assign region_take = accept & first_beat;
  assign mb_start_pulse = accept & starts_mb;
  assign block_start_pulse = accept & starts_block;
  assign block_start_bank = use_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expect_mb <= 1'b1;
      block <= '0;
      beat <= '0;
      candidates <= '0;
      read_slot <= 1'b0;
      mb_bank <= 1'b0;
    end else if (accept) begin
      beat <= beat + 4'd1;
      if (starts_mb) begin
        aligned <= 1'b1;
        expect_mb <= 1'b0;
        mb_bank <= next_mb_bank;
        block <= 3'd0;
      end
      if (first_beat) begin
        candidates <= (starts_block ? 3'd0 : candidates) + ((candidates == 3'd7) ? 3'd0 : 3'd1);
      end
      if (beat == 4'd15 && last_candidate) begin
        candidates <= '0;
        if (block == 3'd5) begin
          expect_mb <= 1'b1;
          read_slot <= ~read_slot;
        end else begin
          block <= block + 3'd1;
        end
      end
    end
  end

  logic candidate_clk;

  rdo_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (accept & first_beat),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    region <= region_id;
    mode <= tag_mode;
    last_candidate <= tag_last;
  end

  // PROTOCOL ERRORS
  // At most one is counted per beat.
  logic misplaced_mb;
  logic missing_mb;
  logic over_limit;

  assign misplaced_mb = first_beat & tag_mb_start & aligned & ~expect_mb;
  assign missing_mb = first_beat & ~tag_mb_start & aligned & expect_mb;
  assign over_limit = starts_block ? 1'b0 : (candidates >= 3'(MAX_CANDIDATES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= 1'b0;
      candidate_pulse <= 1'b0;
    end else begin
      error_pulse <= (in_valid & in_ready & drop)
                   | (accept & (misplaced_mb | missing_mb | (first_beat & over_limit)));
      candidate_pulse <= accept & first_beat;
    end
  end

  // DELAY TO THE SOURCE READ DATA
  logic        d1_valid;
  logic        d2_valid;
  logic        d1_first;
  logic        d2_first;
  logic        d1_last;
  logic        d2_last;
  logic [3:0]  d1_tag;
  logic [3:0]  d2_tag;
  logic [63:0] d1_pred;
  logic [63:0] d2_pred;
  candidate_t  closing;         // descriptor of the candidate whose last beat is in flight
  candidate_t  d1_closing;
  candidate_t  d2_closing;

  always_comb begin
    closing.region = use_region;
    closing.bank = use_bank;
    closing.slot = read_slot;
    closing.block = use_block;
    closing.mode = mode;
    closing.last = last_candidate;
    closing.sad = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= accept;
      d2_valid <= d1_valid;
    end
  end

  // Each stage loads only with its beat, and is read only while its valid
  // bit is set.
  logic d1_clk;
  logic d2_clk;

  rdo_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_first <= first_beat;
    d1_last <= (beat == 4'd15);
    d1_tag <= {use_bank, use_region};
    d1_pred <= in_data[63:0];
    d1_closing <= closing;
  end

  rdo_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (test_enable),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_first <= d1_first;
    d2_last <= d1_last;
    d2_tag <= d1_tag;
    d2_pred <= d1_pred;
    d2_closing <= d1_closing;
  end

  // SOURCE DIFFERENCE
  // The absolute differences are registered before they are summed, because
  // the capture registers sit beside the source SRAMs, far from this logic.
  logic        d3_valid;
  logic        d3_first;
  logic        d3_last;
  candidate_t  d3_closing;
  logic [7:0]  lane_difference [4];
  logic [13:0] sad;
  logic [13:0] sad_next;
  logic [9:0]  beat_sad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  logic d3_clk;

  rdo_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d2_valid),
    .test_enable (test_enable),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_first <= d2_first;
    d3_last <= d2_last;
    d3_closing <= d2_closing;
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] original;
      logic [7:0] background;
      original = orig_read_data[8*lane +: 8];
      background = bg_read_data[8*lane +: 8];
      lane_difference[lane] <= (original > background) ? original - background : background - original;
    end
  end

  always_comb begin
    beat_sad = 10'(lane_difference[0]) + 10'(lane_difference[1]) + 10'(lane_difference[2]) + 10'(lane_difference[3]);
    sad_next = (d3_first ? 14'd0 : sad) + 14'(beat_sad);
  end

  logic sad_clk;

  rdo_clock_gate u_sad_gate (
    .clk         (clk),
    .enable      (d3_valid),
    .test_enable (test_enable),
    .gated_clk   (sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    sad <= sad_next;
  end

  // RESIDUALS
  logic [35:0] beat_ord;
  logic [39:0] beat_bd;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [9:0] original;
      logic signed [9:0] background;
      logic signed [9:0] ordinary;
      logic signed [9:0] difference;
      original = 10'(orig_read_data[8*lane +: 8]);
      background = 10'(bg_read_data[8*lane +: 8]);
      ordinary = 10'(d2_pred[8*lane +: 8]);
      difference = 10'(d2_pred[32 + 8*lane +: 8]);
      beat_ord[9*lane +: 9] = 9'(original - ordinary);
      beat_bd[10*lane +: 10] = original - background - difference + 10'sd128;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= d3_valid & d3_last;
    end
  end

  candidate_t finished;

  always_comb begin
    finished = d3_closing;
    finished.sad = sad_next;
  end

  logic finished_clk;

  rdo_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (d3_valid & d3_last),
    .test_enable (test_enable),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    candidate <= finished;
  end

  if (SAMPLES_PER_CYCLE == 4) begin : g_four_residual
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid <= 1'b0;
      end else begin
        res_valid <= d2_valid;
      end
    end

    always_ff @(posedge clk) begin
      res_first <= d2_first;
      res_last <= d2_last;
      res_tag <= d2_tag;
      res_ord <= beat_ord;
      res_bd <= beat_bd;
    end
  end else begin : g_two_residual
    // Lanes 0 and 1 go out first, lanes 2 and 3 wait a cycle. The pacing
    // leaves that cycle free, and first and last mark the candidate's first
    // and last half beats.
    logic [17:0] upper_ord;
    logic [19:0] upper_bd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid <= 1'b0;
      end else begin
        res_valid <= d2_valid | d3_valid;
      end
    end

    always_ff @(posedge clk) begin
      res_first <= d2_valid & d2_first;
      res_last <= ~d2_valid & d3_last;
      res_ord <= d2_valid ? beat_ord[17:0] : upper_ord;
      res_bd <= d2_valid ? beat_bd[19:0] : upper_bd;
    end

    // The upper lanes and the tag load with the source read data
    always_ff @(posedge d3_clk) begin
      upper_ord <= beat_ord[35:18];
      upper_bd <= beat_bd[39:20];
      res_tag <= d2_tag;
    end
  end

endmodule
