// Decision unit with its queue inputs held beside release 1.2's, on the same inputs.
module power_decision_miter
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start_pulse,
  input  logic        candidate_valid,
  input  candidate_t  candidate,
  input  logic        cost_valid,
  input  logic [31:0] cost_ord,
  input  logic [31:0] cost_bd,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        region_take,
  input  logic        region_release_pulse,
  input  logic [2:0]  region_release_id,
  input  logic        win_ready
);

  // OUTPUTS
  logic       gated_decision_room;
  logic       gated_region_available;
  logic [2:0] gated_region_id;
  logic       gated_win_valid;
  winner_t    gated_win;
  logic       gated_block_pulse;
  logic       gated_static_pulse;
  logic       gated_bd_win_pulse;
  logic       release_decision_room;
  logic       release_region_available;
  logic [2:0] release_region_id;
  logic       release_win_valid;
  winner_t    release_win;
  logic       release_block_pulse;
  logic       release_static_pulse;
  logic       release_bd_win_pulse;

  // Functional mode holds test_enable at 0
  rdo_decision gated (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .block_start_pulse    (block_start_pulse),
    .candidate_valid      (candidate_valid),
    .candidate            (candidate),
    .cost_valid           (cost_valid),
    .cost_ord             (cost_ord),
    .cost_bd              (cost_bd),
    .bank0                (bank0),
    .bank1                (bank1),
    .decision_room        (gated_decision_room),
    .region_available     (gated_region_available),
    .region_id            (gated_region_id),
    .region_take          (region_take),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .win_valid            (gated_win_valid),
    .win                  (gated_win),
    .win_ready            (win_ready),
    .block_pulse          (gated_block_pulse),
    .static_pulse         (gated_static_pulse),
    .bd_win_pulse         (gated_bd_win_pulse)
  );

  rdo_decision_release12 release12 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .block_start_pulse    (block_start_pulse),
    .candidate_valid      (candidate_valid),
    .candidate            (candidate),
    .cost_valid           (cost_valid),
    .cost_ord             (cost_ord),
    .cost_bd              (cost_bd),
    .bank0                (bank0),
    .bank1                (bank1),
    .decision_room        (release_decision_room),
    .region_available     (release_region_available),
    .region_id            (release_region_id),
    .region_take          (region_take),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .win_valid            (release_win_valid),
    .win                  (release_win),
    .win_ready            (win_ready),
    .block_pulse          (release_block_pulse),
    .static_pulse         (release_static_pulse),
    .bd_win_pulse         (release_bd_win_pulse)
  );

  // SAME START STATE
  // Both copies start from one free state, as a single chip would. Registers
  // without a reset, such as the candidate queue, would otherwise start apart.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (gated.queue_write == release12.queue_write);
      assume (gated.queue_read == release12.queue_read);
      assume (gated.g_queue[0].entry == release12.g_queue[0].entry);
      assume (gated.g_queue[1].entry == release12.g_queue[1].entry);
      assume (gated.g_queue[2].entry == release12.g_queue[2].entry);
      assume (gated.g_queue[3].entry == release12.g_queue[3].entry);
      assume (gated.open_blocks == release12.open_blocks);
      assume (gated.have_best == release12.have_best);
      assume (gated.best_ord_cost == release12.best_ord_cost);
      assume (gated.best_ord_region == release12.best_ord_region);
      assume (gated.best_ord_mode == release12.best_ord_mode);
      assume (gated.best_bd_cost == release12.best_bd_cost);
      assume (gated.best_bd_region == release12.best_bd_region);
      assume (gated.best_bd_mode == release12.best_bd_mode);
      assume (gated.win_valid == release12.win_valid);
      assume (gated.held_valid == release12.held_valid);
      assume (gated.win == release12.win);
      assume (gated.win_ord_region == release12.win_ord_region);
      assume (gated.win_bd_region == release12.win_bd_region);
      assume (gated.held == release12.held);
      assume (gated.held_win_ord_region == release12.held_win_ord_region);
      assume (gated.held_win_bd_region == release12.held_win_bd_region);
      assume (gated.hold_ord == release12.hold_ord);
      assume (gated.hold_bd == release12.hold_bd);
      assume (gated.hold_win == release12.hold_win);
      assume (gated.block_pulse == release12.block_pulse);
      assume (gated.static_pulse == release12.static_pulse);
      assume (gated.bd_win_pulse == release12.bd_win_pulse);
    end
  end

  // EQUAL OUTPUTS AND STATE
  // Every output is compared in every cycle. The registers are compared too,
  // which makes the property inductive.
  always_comb begin
    outputs_equal : assert (gated_decision_room == release_decision_room
                            && gated_region_available == release_region_available
                            && gated_region_id == release_region_id
                            && gated_win_valid == release_win_valid
                            && gated_win == release_win
                            && gated_block_pulse == release_block_pulse
                            && gated_static_pulse == release_static_pulse
                            && gated_bd_win_pulse == release_bd_win_pulse);
    state_equal : assert (gated.queue_write == release12.queue_write
                           && gated.queue_read == release12.queue_read
                           && gated.g_queue[0].entry == release12.g_queue[0].entry
                           && gated.g_queue[1].entry == release12.g_queue[1].entry
                           && gated.g_queue[2].entry == release12.g_queue[2].entry
                           && gated.g_queue[3].entry == release12.g_queue[3].entry
                           && gated.open_blocks == release12.open_blocks
                           && gated.have_best == release12.have_best
                           && gated.best_ord_cost == release12.best_ord_cost
                           && gated.best_ord_region == release12.best_ord_region
                           && gated.best_ord_mode == release12.best_ord_mode
                           && gated.best_bd_cost == release12.best_bd_cost
                           && gated.best_bd_region == release12.best_bd_region
                           && gated.best_bd_mode == release12.best_bd_mode
                           && gated.win_valid == release12.win_valid
                           && gated.held_valid == release12.held_valid
                           && gated.win == release12.win
                           && gated.win_ord_region == release12.win_ord_region
                           && gated.win_bd_region == release12.win_bd_region
                           && gated.held == release12.held
                           && gated.held_win_ord_region == release12.held_win_ord_region
                           && gated.held_win_bd_region == release12.held_win_bd_region
                           && gated.hold_ord == release12.hold_ord
                           && gated.hold_bd == release12.hold_bd
                           && gated.hold_win == release12.hold_win
                           && gated.block_pulse == release12.block_pulse
                           && gated.static_pulse == release12.static_pulse
                           && gated.bd_win_pulse == release12.bd_win_pulse);
  end

endmodule
