// Mode decision over candidates and forms, with the region allocator.
module rdo_decision
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        block_start_pulse,
  input  logic        candidate_valid,
  input  candidate_t  candidate,
  input  logic        cost_valid,
  input  logic [31:0] cost_ord,
  input  logic [31:0] cost_bd,
  // Only STATIC_SAD of each bank is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        decision_room,
  output logic        region_available,
  output logic [2:0]  region_id,
  input  logic        region_take,
  input  logic        region_release_pulse,
  input  logic [2:0]  region_release_id,
  output logic        win_valid,
  output winner_t     win,
  input  logic        win_ready,
  output logic        block_pulse,
  output logic        static_pulse,
  output logic        bd_win_pulse
);

  logic win_take;

  assign win_take = win_valid & win_ready;

  // CANDIDATE QUEUE
  // Descriptors arrive at the end of a candidate's residuals and wait for its
  // costs, which come out of the transforms in the same order.
  candidate_t queue [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  candidate_t head;
  candidate_t queue_data;

  assign head = queue[queue_read];

  // The intake's descriptor register changes in every cycle. The entries see
  // it only with its valid, which keeps their D pins still.
  assign queue_data = candidate_valid ? candidate : '0;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic       entry_clk;
    candidate_t entry;

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (candidate_valid & (queue_write == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= queue_data;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (candidate_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (cost_valid) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // OPEN BLOCKS
  // A block is open from its first beat at the intake until it enters the
  // winner path. Two at most: one waiting to be sent and one being evaluated.
  logic [1:0] open_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_blocks <= '0;
    end else begin
      open_blocks <= open_blocks + 2'(block_start_pulse) - 2'(win_take);
    end
  end

  assign decision_room = (open_blocks < 2'd2);

  // BEST SO FAR OF THE BLOCK UNDER EVALUATION
  logic        have_best;
  logic [31:0] best_ord_cost;
  logic [2:0]  best_ord_region;
  logic [3:0]  best_ord_mode;
  logic [31:0] best_bd_cost;
  logic [2:0]  best_bd_region;
  logic [3:0]  best_bd_mode;
  logic        take_ord;
  logic        take_bd;
  logic        complete;
  logic [31:0] final_ord_cost;
  logic [2:0]  final_ord_region;
  logic [3:0]  final_ord_mode;
  logic [31:0] final_bd_cost;
  logic [2:0]  final_bd_region;
  logic [3:0]  final_bd_mode;
  winner_t     decided;
  logic [13:0] head_static_sad;

  // Later candidates replace the best only with a strictly lower cost
  assign take_ord = ~have_best | (cost_ord < best_ord_cost);
  assign take_bd = ~have_best | (cost_bd < best_bd_cost);

  assign final_ord_cost = take_ord ? cost_ord : best_ord_cost;
  assign final_ord_region = take_ord ? head.region : best_ord_region;
  assign final_ord_mode = take_ord ? head.mode : best_ord_mode;
  assign final_bd_cost = take_bd ? cost_bd : best_bd_cost;
  assign final_bd_region = take_bd ? head.region : best_bd_region;
  assign final_bd_mode = take_bd ? head.mode : best_bd_mode;
  assign head_static_sad = head.bank ? bank1.static_sad : bank0.static_sad;

  // The ordinary form keeps a tie
  always_comb begin
    decided.form = (final_bd_cost < final_ord_cost);
    decided.region = decided.form ? final_bd_region : final_ord_region;
    decided.bank = head.bank;
    decided.slot = head.slot;
    decided.block = head.block;
    decided.mode = decided.form ? final_bd_mode : final_ord_mode;
    decided.is_static = (head.sad <= head_static_sad);
  end

  // A finished block waits here while the winner path is busy. No cost of
  // the next block can arrive before it has moved on, because the intake
  // starts no third open block.
  logic    held_valid;
  winner_t held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_best <= 1'b0;
    end else if (cost_valid) begin
      have_best <= ~head.last;
    end
  end

  logic best_ord_clk;
  logic best_bd_clk;

  rdo_clock_gate u_best_ord_gate (
    .clk         (clk),
    .enable      (cost_valid & take_ord),
    .test_enable (test_enable),
    .gated_clk   (best_ord_clk)
  );

  always_ff @(posedge best_ord_clk) begin
    best_ord_cost <= cost_ord;
    best_ord_region <= head.region;
    best_ord_mode <= head.mode;
  end

  rdo_clock_gate u_best_bd_gate (
    .clk         (clk),
    .enable      (cost_valid & take_bd),
    .test_enable (test_enable),
    .gated_clk   (best_bd_clk)
  );

  always_ff @(posedge best_bd_clk) begin
    best_bd_cost <= cost_bd;
    best_bd_region <= head.region;
    best_bd_mode <= head.mode;
  end

  assign complete = cost_valid & head.last;

  // WINNER REGISTER
  logic [2:0] win_ord_region;
  logic [2:0] win_bd_region;
  logic [2:0] held_win_ord_region;
  logic [2:0] held_win_bd_region;
  logic       win_free;
  logic       win_load;
  logic       held_load;
  logic       winner_clk;
  logic       held_clk;

  assign win_free = ~win_valid | win_take;
  assign win_load = win_free & (complete | held_valid);
  assign held_load = complete & win_valid & ~win_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (complete && (!win_valid || win_take) && !held_valid) begin
        win_valid <= 1'b1;
      end else if (held_valid && (!win_valid || win_take)) begin
        win_valid <= 1'b1;
      end else if (win_take) begin
        win_valid <= 1'b0;
      end
      if (complete && win_valid && !win_take) begin
        held_valid <= 1'b1;
      end else if (held_valid && (!win_valid || win_take)) begin
        held_valid <= 1'b0;
      end
    end
  end

  rdo_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (test_enable),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (held_valid) begin
      win <= held;
      win_ord_region <= held_win_ord_region;
      win_bd_region <= held_win_bd_region;
    end else begin
      win <= decided;
      win_ord_region <= final_ord_region;
      win_bd_region <= final_bd_region;
    end
  end

  rdo_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= decided;
    held_win_ord_region <= final_ord_region;
    held_win_bd_region <= final_bd_region;
  end

  // REGION ALLOCATOR
  // A region is held for each form while it is that form's best, and for the
  // winner until the reconstruction has read its last prediction word.
  logic [REGIONS-1:0] hold_ord;
  logic [REGIONS-1:0] hold_bd;
  logic [REGIONS-1:0] hold_win;
  logic [REGIONS-1:0] region_free;
  logic [REGIONS-1:0] clear_ord;
  logic [REGIONS-1:0] clear_bd;
  logic [REGIONS-1:0] set_both;
  logic [REGIONS-1:0] set_win;
  logic [REGIONS-1:0] clear_win;

  assign region_free = ~(hold_ord | hold_bd | hold_win);

  always_comb begin
    region_available = |region_free;
    region_id = '0;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (region_free[region]) begin
        region_id = 3'(region);
      end
    end
  end

  always_comb begin
    clear_ord = '0;
    clear_bd = '0;
    set_both = '0;
    set_win = '0;
    clear_win = '0;
    if (region_take) begin
      set_both[region_id] = 1'b1;
    end
    if (cost_valid) begin
      if (!take_ord) begin
        clear_ord[head.region] = 1'b1;
      end else if (have_best) begin
        clear_ord[best_ord_region] = 1'b1;
      end
      if (!take_bd) begin
        clear_bd[head.region] = 1'b1;
      end else if (have_best) begin
        clear_bd[best_bd_region] = 1'b1;
      end
    end
    if (win_take) begin
      clear_ord[win_ord_region] = 1'b1;
      clear_bd[win_bd_region] = 1'b1;
      set_win[win.region] = 1'b1;
    end
    if (region_release_pulse) begin
      clear_win[region_release_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ord <= '0;
      hold_bd <= '0;
      hold_win <= '0;
    end else begin
      hold_ord <= (hold_ord & ~clear_ord) | set_both;
      hold_bd <= (hold_bd & ~clear_bd) | set_both;
      hold_win <= (hold_win & ~clear_win) | set_win;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pulse <= 1'b0;
      static_pulse <= 1'b0;
      bd_win_pulse <= 1'b0;
    end else begin
      block_pulse <= win_take;
      static_pulse <= win_take & win.is_static;
      bd_win_pulse <= win_take & win.form;
    end
  end

endmodule
