// Candidate intake of release 1.2 beside the gated one, from the same state.
module power_cand_intake_miter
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

  intake_outputs_t release_out;
  intake_outputs_t gated_out;

  // Functional mode holds test_enable at 0
  rdo_cand_intake_release12 #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) release12 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (release_out.in_ready),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .orig_read          (release_out.orig_read),
    .orig_address       (release_out.orig_address),
    .orig_read_data     (orig_read_data),
    .bg_read            (release_out.bg_read),
    .bg_address         (release_out.bg_address),
    .bg_read_data       (bg_read_data),
    .pred_write         (release_out.pred_write),
    .pred_address       (release_out.pred_address),
    .pred_ord_data      (release_out.pred_ord_data),
    .pred_bd_data       (release_out.pred_bd_data),
    .region_available   (region_available),
    .region_id          (region_id),
    .region_take        (release_out.region_take),
    .bank_ok            (bank_ok),
    .next_mb_bank       (next_mb_bank),
    .mb_start_pulse     (release_out.mb_start_pulse),
    .bank_valid         (bank_valid),
    .block_start_pulse  (release_out.block_start_pulse),
    .block_start_bank   (release_out.block_start_bank),
    .decision_room      (decision_room),
    .res_valid          (release_out.res_valid),
    .res_first          (release_out.res_first),
    .res_last           (release_out.res_last),
    .res_ord            (release_out.res_ord),
    .res_bd             (release_out.res_bd),
    .res_tag            (release_out.res_tag),
    .candidate_valid    (release_out.candidate_valid),
    .candidate          (release_out.candidate),
    .candidate_pulse    (release_out.candidate_pulse),
    .error_pulse        (release_out.error_pulse)
  );

  rdo_cand_intake #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (gated_out.in_ready),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .orig_read          (gated_out.orig_read),
    .orig_address       (gated_out.orig_address),
    .orig_read_data     (orig_read_data),
    .bg_read            (gated_out.bg_read),
    .bg_address         (gated_out.bg_address),
    .bg_read_data       (bg_read_data),
    .pred_write         (gated_out.pred_write),
    .pred_address       (gated_out.pred_address),
    .pred_ord_data      (gated_out.pred_ord_data),
    .pred_bd_data       (gated_out.pred_bd_data),
    .region_available   (region_available),
    .region_id          (region_id),
    .region_take        (gated_out.region_take),
    .bank_ok            (bank_ok),
    .next_mb_bank       (next_mb_bank),
    .mb_start_pulse     (gated_out.mb_start_pulse),
    .bank_valid         (bank_valid),
    .block_start_pulse  (gated_out.block_start_pulse),
    .block_start_bank   (gated_out.block_start_bank),
    .decision_room      (decision_room),
    .res_valid          (gated_out.res_valid),
    .res_first          (gated_out.res_first),
    .res_last           (gated_out.res_last),
    .res_ord            (gated_out.res_ord),
    .res_bd             (gated_out.res_bd),
    .res_tag            (gated_out.res_tag),
    .candidate_valid    (gated_out.candidate_valid),
    .candidate          (gated_out.candidate),
    .candidate_pulse    (gated_out.candidate_pulse),
    .error_pulse        (gated_out.error_pulse)
  );

  // SAME STATE
  // Both copies start from one state, as a single chip would. A stage that
  // now loads only with its beat holds the same value as in release 1.2
  // whenever its valid bit is set.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic control_equal;
  logic d1_equal;
  logic d2_equal;
  logic d3_equal;
  logic lanes_equal;

  assign control_equal = release12.slot_done == gated.slot_done
                       && release12.aligned == gated.aligned
                       && release12.expect_mb == gated.expect_mb
                       && release12.block == gated.block
                       && release12.beat == gated.beat
                       && release12.candidates == gated.candidates
                       && release12.read_slot == gated.read_slot
                       && release12.mb_bank == gated.mb_bank
                       && release12.region == gated.region
                       && release12.mode == gated.mode
                       && release12.last_candidate == gated.last_candidate
                       && release12.error_pulse == gated.error_pulse
                       && release12.candidate_pulse == gated.candidate_pulse
                       && release12.d1_valid == gated.d1_valid
                       && release12.d2_valid == gated.d2_valid
                       && release12.d3_valid == gated.d3_valid
                       && release12.sad == gated.sad
                       && release12.candidate_valid == gated.candidate_valid
                       && release12.res_valid == gated.res_valid
                       && (!release12.candidate_valid || release12.candidate == gated.candidate)
                       && (!release12.res_valid || (release12.res_first == gated.res_first
                                                   && release12.res_last == gated.res_last
                                                   && release12.res_ord == gated.res_ord
                                                   && release12.res_bd == gated.res_bd
                                                   && release12.res_tag == gated.res_tag));
  assign d1_equal = !release12.d1_valid || (release12.d1_first == gated.d1_first
                                            && release12.d1_last == gated.d1_last
                                            && release12.d1_tag == gated.d1_tag
                                            && release12.d1_pred == gated.d1_pred
                                            && release12.d1_closing == gated.d1_closing);
  assign d2_equal = !release12.d2_valid || (release12.d2_first == gated.d2_first
                                            && release12.d2_last == gated.d2_last
                                            && release12.d2_tag == gated.d2_tag
                                            && release12.d2_pred == gated.d2_pred
                                            && release12.d2_closing == gated.d2_closing);
  assign d3_equal = !release12.d3_valid || (release12.d3_first == gated.d3_first
                                            && release12.d3_last == gated.d3_last
                                            && release12.d3_closing == gated.d3_closing
                                            && release12.lane_difference[0] == gated.lane_difference[0]
                                            && release12.lane_difference[1] == gated.lane_difference[1]
                                            && release12.lane_difference[2] == gated.lane_difference[2]
                                            && release12.lane_difference[3] == gated.lane_difference[3]);

  if (SAMPLES_PER_CYCLE == 2) begin : g_two_lanes
    // The residual tag loads with the source read data in both
    assign lanes_equal = release12.g_two_pace.pace_hold == gated.g_two_pace.pace_hold
                       && release12.res_tag == gated.res_tag
                       && (!release12.d3_valid || (release12.g_two_residual.upper_ord == gated.g_two_residual.upper_ord
                                                  && release12.g_two_residual.upper_bd == gated.g_two_residual.upper_bd));
  end else begin : g_four_lanes
    assign lanes_equal = 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (control_equal && d1_equal && d2_equal && d3_equal && lanes_equal);
    end
  end

  // EQUAL OUTPUTS
  // Control outputs are compared in every cycle. The residuals are read by the
  // forward transforms only with res_valid, and the candidate by the decision
  // only with candidate_valid.
  always_comb begin
    outputs_equal : assert (release_out.in_ready == gated_out.in_ready
                            && release_out.orig_read == gated_out.orig_read
                            && release_out.orig_address == gated_out.orig_address
                            && release_out.bg_read == gated_out.bg_read
                            && release_out.bg_address == gated_out.bg_address
                            && release_out.pred_write == gated_out.pred_write
                            && release_out.pred_address == gated_out.pred_address
                            && release_out.pred_ord_data == gated_out.pred_ord_data
                            && release_out.pred_bd_data == gated_out.pred_bd_data
                            && release_out.region_take == gated_out.region_take
                            && release_out.mb_start_pulse == gated_out.mb_start_pulse
                            && release_out.block_start_pulse == gated_out.block_start_pulse
                            && release_out.block_start_bank == gated_out.block_start_bank
                            && release_out.res_valid == gated_out.res_valid
                            && release_out.candidate_valid == gated_out.candidate_valid
                            && release_out.candidate_pulse == gated_out.candidate_pulse
                            && release_out.error_pulse == gated_out.error_pulse);
    residuals_equal : assert (!release_out.res_valid || (release_out.res_first == gated_out.res_first
                                                        && release_out.res_last == gated_out.res_last
                                                        && release_out.res_ord == gated_out.res_ord
                                                        && release_out.res_bd == gated_out.res_bd
                                                        && release_out.res_tag == gated_out.res_tag));
    candidate_equal : assert (!release_out.candidate_valid || release_out.candidate == gated_out.candidate);
    state_equal : assert (control_equal && d1_equal && d2_equal && d3_equal && lanes_equal);
  end

endmodule
