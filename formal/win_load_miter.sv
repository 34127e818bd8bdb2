// Decision unit beside its mutant, on the same inputs from the same start state.
module win_load_miter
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
  logic       original_decision_room;
  logic       original_region_available;
  logic [2:0] original_region_id;
  logic       original_win_valid;
  winner_t    original_win;
  logic       original_block_pulse;
  logic       original_static_pulse;
  logic       original_bd_win_pulse;
  logic       mutant_decision_room;
  logic       mutant_region_available;
  logic [2:0] mutant_region_id;
  logic       mutant_win_valid;
  winner_t    mutant_win;
  logic       mutant_block_pulse;
  logic       mutant_static_pulse;
  logic       mutant_bd_win_pulse;

  // Functional mode holds test_enable at 0
  rdo_decision original (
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
    .decision_room        (original_decision_room),
    .region_available     (original_region_available),
    .region_id            (original_region_id),
    .region_take          (region_take),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .win_valid            (original_win_valid),
    .win                  (original_win),
    .win_ready            (win_ready),
    .block_pulse          (original_block_pulse),
    .static_pulse         (original_static_pulse),
    .bd_win_pulse         (original_bd_win_pulse)
  );

  rdo_decision_mutant mutant (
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
    .decision_room        (mutant_decision_room),
    .region_available     (mutant_region_available),
    .region_id            (mutant_region_id),
    .region_take          (region_take),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .win_valid            (mutant_win_valid),
    .win                  (mutant_win),
    .win_ready            (win_ready),
    .block_pulse          (mutant_block_pulse),
    .static_pulse         (mutant_static_pulse),
    .bd_win_pulse         (mutant_bd_win_pulse)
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
      assume (original.queue_write == mutant.queue_write);
      assume (original.queue_read == mutant.queue_read);
      assume (original.g_queue[0].entry == mutant.g_queue[0].entry);
      assume (original.g_queue[1].entry == mutant.g_queue[1].entry);
      assume (original.g_queue[2].entry == mutant.g_queue[2].entry);
      assume (original.g_queue[3].entry == mutant.g_queue[3].entry);
      assume (original.open_blocks == mutant.open_blocks);
      assume (original.have_best == mutant.have_best);
      assume (original.best_ord_cost == mutant.best_ord_cost);
      assume (original.best_ord_region == mutant.best_ord_region);
      assume (original.best_ord_mode == mutant.best_ord_mode);
      assume (original.best_bd_cost == mutant.best_bd_cost);
      assume (original.best_bd_region == mutant.best_bd_region);
      assume (original.best_bd_mode == mutant.best_bd_mode);
      assume (original.win_valid == mutant.win_valid);
      assume (original.held_valid == mutant.held_valid);
      assume (original.win == mutant.win);
      assume (original.win_ord_region == mutant.win_ord_region);
      assume (original.win_bd_region == mutant.win_bd_region);
      assume (original.held == mutant.held);
      assume (original.held_win_ord_region == mutant.held_win_ord_region);
      assume (original.held_win_bd_region == mutant.held_win_bd_region);
      assume (original.hold_ord == mutant.hold_ord);
      assume (original.hold_bd == mutant.hold_bd);
      assume (original.hold_win == mutant.hold_win);
      assume (original.block_pulse == mutant.block_pulse);
      assume (original.static_pulse == mutant.static_pulse);
      assume (original.bd_win_pulse == mutant.bd_win_pulse);
    end
  end

  // EQUAL OUTPUTS
  // The winner is compared while it is offered. The quantizer and the level
  // output take win only in a cycle with win_valid and win_ready high.
  always_comb begin
    outputs_equal : assert (original_decision_room == mutant_decision_room
                            && original_region_available == mutant_region_available
                            && original_region_id == mutant_region_id
                            && original_win_valid == mutant_win_valid
                            && (!original_win_valid || original_win == mutant_win)
                            && original_block_pulse == mutant_block_pulse
                            && original_static_pulse == mutant_static_pulse
                            && original_bd_win_pulse == mutant_bd_win_pulse);
  end

endmodule
