// Candidate intake beside its mutant, on the same inputs from the same start state.
module block_reset_miter
  import rdo_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [71:0] in_data,
  input  logic [6:0]  slot_fill0,
  input  logic [6:0]  slot_fill1,
  input  logic        slot_release_pulse,
  input  logic        slot_release_id,
  input  logic [31:0] orig_read_data,
  input  logic [31:0] bg_read_data,
  input  logic        region_available,
  input  logic [2:0]  region_id,
  input  logic        bank_ok,
  input  logic        next_mb_bank,
  input  logic        bank_valid,
  input  logic        decision_room
);

  // OUTPUTS
  typedef struct packed {
    logic                              in_ready;
    logic                              orig_read;
    logic [7:0]                        orig_address;
    logic                              bg_read;
    logic [7:0]                        bg_address;
    logic                              pred_write;
    logic [7:0]                        pred_address;
    logic [31:0]                       pred_ord_data;
    logic [31:0]                       pred_bd_data;
    logic                              region_take;
    logic                              mb_start_pulse;
    logic                              block_start_pulse;
    logic                              block_start_bank;
    logic                              res_valid;
    logic                              res_first;
    logic                              res_last;
    logic [9*SAMPLES_PER_CYCLE-1:0]    res_ord;
    logic [10*SAMPLES_PER_CYCLE-1:0]   res_bd;
    logic [3:0]                        res_tag;
    logic                              candidate_valid;
    candidate_t                        candidate;
    logic                              candidate_pulse;
    logic                              error_pulse;
  } intake_outputs_t;

  intake_outputs_t original_out;
  intake_outputs_t mutant_out;

  // Functional mode holds test_enable at 0
  rdo_cand_intake #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) original (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (original_out.in_ready),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .orig_read          (original_out.orig_read),
    .orig_address       (original_out.orig_address),
    .orig_read_data     (orig_read_data),
    .bg_read            (original_out.bg_read),
    .bg_address         (original_out.bg_address),
    .bg_read_data       (bg_read_data),
    .pred_write         (original_out.pred_write),
    .pred_address       (original_out.pred_address),
    .pred_ord_data      (original_out.pred_ord_data),
    .pred_bd_data       (original_out.pred_bd_data),
    .region_available   (region_available),
    .region_id          (region_id),
    .region_take        (original_out.region_take),
    .bank_ok            (bank_ok),
    .next_mb_bank       (next_mb_bank),
    .mb_start_pulse     (original_out.mb_start_pulse),
    .bank_valid         (bank_valid),
    .block_start_pulse  (original_out.block_start_pulse),
    .block_start_bank   (original_out.block_start_bank),
    .decision_room      (decision_room),
    .res_valid          (original_out.res_valid),
    .res_first          (original_out.res_first),
    .res_last           (original_out.res_last),
    .res_ord            (original_out.res_ord),
    .res_bd             (original_out.res_bd),
    .res_tag            (original_out.res_tag),
    .candidate_valid    (original_out.candidate_valid),
    .candidate          (original_out.candidate),
    .candidate_pulse    (original_out.candidate_pulse),
    .error_pulse        (original_out.error_pulse)
  );

  rdo_cand_intake_mutant #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (mutant_out.in_ready),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .orig_read          (mutant_out.orig_read),
    .orig_address       (mutant_out.orig_address),
    .orig_read_data     (orig_read_data),
    .bg_read            (mutant_out.bg_read),
    .bg_address         (mutant_out.bg_address),
    .bg_read_data       (bg_read_data),
    .pred_write         (mutant_out.pred_write),
    .pred_address       (mutant_out.pred_address),
    .pred_ord_data      (mutant_out.pred_ord_data),
    .pred_bd_data       (mutant_out.pred_bd_data),
    .region_available   (region_available),
    .region_id          (region_id),
    .region_take        (mutant_out.region_take),
    .bank_ok            (bank_ok),
    .next_mb_bank       (next_mb_bank),
    .mb_start_pulse     (mutant_out.mb_start_pulse),
    .bank_valid         (bank_valid),
    .block_start_pulse  (mutant_out.block_start_pulse),
    .block_start_bank   (mutant_out.block_start_bank),
    .decision_room      (decision_room),
    .res_valid          (mutant_out.res_valid),
    .res_first          (mutant_out.res_first),
    .res_last           (mutant_out.res_last),
    .res_ord            (mutant_out.res_ord),
    .res_bd             (mutant_out.res_bd),
    .res_tag            (mutant_out.res_tag),
    .candidate_valid    (mutant_out.candidate_valid),
    .candidate          (mutant_out.candidate),
    .candidate_pulse    (mutant_out.candidate_pulse),
    .error_pulse        (mutant_out.error_pulse)
  );

  // SAME START STATE
  // Both copies start from one free state, as a single chip would. Registers
  // without a reset, such as the delay line to the source read data, would
  // otherwise start apart.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.slot_done == mutant.slot_done);
      assume (original.aligned == mutant.aligned);
      assume (original.expect_mb == mutant.expect_mb);
      assume (original.block == mutant.block);
      assume (original.beat == mutant.beat);
      assume (original.candidates == mutant.candidates);
      assume (original.read_slot == mutant.read_slot);
      assume (original.mb_bank == mutant.mb_bank);
      assume (original.region == mutant.region);
      assume (original.mode == mutant.mode);
      assume (original.last_candidate == mutant.last_candidate);
      assume (original.error_pulse == mutant.error_pulse);
      assume (original.candidate_pulse == mutant.candidate_pulse);
      assume (original.d1_valid == mutant.d1_valid);
      assume (original.d2_valid == mutant.d2_valid);
      assume (original.d3_valid == mutant.d3_valid);
      assume (original.d1_first == mutant.d1_first);
      assume (original.d2_first == mutant.d2_first);
      assume (original.d3_first == mutant.d3_first);
      assume (original.d1_last == mutant.d1_last);
      assume (original.d2_last == mutant.d2_last);
      assume (original.d3_last == mutant.d3_last);
      assume (original.d1_tag == mutant.d1_tag);
      assume (original.d2_tag == mutant.d2_tag);
      assume (original.d1_pred == mutant.d1_pred);
      assume (original.d2_pred == mutant.d2_pred);
      assume (original.d1_closing == mutant.d1_closing);
      assume (original.d2_closing == mutant.d2_closing);
      assume (original.d3_closing == mutant.d3_closing);
      assume (original.lane_difference[0] == mutant.lane_difference[0]);
      assume (original.lane_difference[1] == mutant.lane_difference[1]);
      assume (original.lane_difference[2] == mutant.lane_difference[2]);
      assume (original.lane_difference[3] == mutant.lane_difference[3]);
      assume (original.sad == mutant.sad);
      assume (original.candidate_valid == mutant.candidate_valid);
      assume (original.candidate == mutant.candidate);
      assume (original.res_valid == mutant.res_valid);
      assume (original.res_first == mutant.res_first);
      assume (original.res_last == mutant.res_last);
      assume (original.res_ord == mutant.res_ord);
      assume (original.res_bd == mutant.res_bd);
      assume (original.res_tag == mutant.res_tag);
    end
  end

  if (SAMPLES_PER_CYCLE == 2) begin : g_two_lanes
    always_comb begin
      if (!started) begin
        assume (original.g_two_pace.pace_hold == mutant.g_two_pace.pace_hold);
        assume (original.g_two_residual.upper_ord == mutant.g_two_residual.upper_ord);
        assume (original.g_two_residual.upper_bd == mutant.g_two_residual.upper_bd);
      end
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    outputs_equal : assert (original_out == mutant_out);
  end

endmodule
