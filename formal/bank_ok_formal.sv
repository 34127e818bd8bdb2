// Formal top for the settings bank condition at a macroblock start.
module bank_ok_formal #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        src_valid,
  input  logic [63:0] src_data,
  input  logic        src_last,
  input  logic        cand_valid,
  input  logic [71:0] cand_data,
  input  logic        rec_ready,
  input  logic        lvl_ready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready
);

  // Outputs are observed inside the design
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  logic        src_ready;
  logic        cand_ready;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        rec_bg;
  logic        lvl_valid;
  logic [31:0] lvl_data;
  logic        lvl_last;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Functional mode holds test_mode and scan_en at 0
  cappadocia_rdo #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_last       (src_last),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_bg         (rec_bg),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .lvl_last       (lvl_last),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // FIRST RESET
  // The state before the first core reset is left free, so checks start once
  // the core has been in reset.
  logic reset_seen = 1'b0;
  logic core_reset;

  assign core_reset = ~dut.core_rst_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // BLOCK EVENTS
  logic start;
  logic start_bank;
  logic take;
  logic take_bank;
  logic done;
  logic done_bank;

  assign start = dut.block_start_pulse;
  assign start_bank = dut.block_start_bank;
  assign take = dut.win_take;
  assign take_bank = dut.win.bank;
  assign done = dut.block_done_pulse;
  assign done_bank = dut.block_done_bank;

  // BLOCK ORDER
  // Banks of the open blocks (started, not yet in the winner path) and of the
  // blocks in the winner path, oldest first.
  localparam int DEPTH = 4;

  logic [2:0] open_count;
  logic       open_bank [DEPTH];
  logic [2:0] path_count;
  logic       path_bank [DEPTH];
  logic [2:0] open_after_take;
  logic [2:0] path_after_done;

  assign open_after_take = open_count - 3'(take && open_count != 3'd0);
  assign path_after_done = path_count - 3'(done && path_count != 3'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_count <= 3'd0;
      path_count <= 3'd0;
    end else begin
      open_count <= open_after_take + 3'(start && open_after_take != 3'(DEPTH));
      path_count <= path_after_done + 3'(take && path_after_done != 3'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take && open_count != 3'd0) begin
        open_bank[i] <= (i == DEPTH - 1) ? 1'b0 : open_bank[i+1];
      end
      if (start && open_after_take == 3'(i)) begin
        open_bank[i] <= start_bank;
      end
      if (done && path_count != 3'd0) begin
        path_bank[i] <= (i == DEPTH - 1) ? 1'b0 : path_bank[i+1];
      end
      if (take && path_after_done == 3'(i)) begin
        path_bank[i] <= take_bank;
      end
    end
  end

  // FRONT: the decision sends blocks in start order, two open at most
  logic front_ok;

  assign front_ok = open_count == 3'(dut.u_decision.open_blocks)
                  && open_count <= 3'd2
                  && (!take || (open_count != 3'd0 && take_bank == open_bank[0]));

  // BACK: the winner path finishes blocks in order, three at most inside
  logic back_ok;

  assign back_ok = path_count <= 3'd3
                 && (!done || (path_count != 3'd0 && done_bank == path_bank[0]));

`ifdef CHECK_COEF
  // WATCHED COEFFICIENT WORD
  // One word of one form's ram1 is followed. The solver picks it, so a
  // proof covers every word.
  logic       watch_form;      // 1: background difference
  logic [2:0] watch_region;
  logic [3:0] watch_word;
  logic [7:0] watch_address;

  free_constant u_watch (
    .value ({watch_form, watch_region, watch_word})
  );

  assign watch_address = {1'b0, watch_region, watch_word};

  // Form of the watched word
  logic       col_valid;
  logic       col_half;
  logic       ram0_write;
  logic       ram1_write;
  logic [7:0] write_address;
  logic       ram1_read;
  logic [7:0] read_address;

  assign col_valid = watch_form ? dut.fwd_bd_valid : dut.fwd_ord_valid;
  assign col_half = watch_form ? dut.fwd_bd_half : dut.fwd_ord_half;
  assign ram0_write = watch_form ? dut.coef_bd_ram0_a_write : dut.coef_ord_ram0_a_write;
  assign ram1_write = watch_form ? dut.coef_bd_ram1_a_write : dut.coef_ord_ram1_a_write;
  assign write_address = watch_form ? dut.coef_bd_ram1_a_address : dut.coef_ord_ram1_a_address;
  assign ram1_read = watch_form ? dut.coef_bd_ram1_b_read : dut.coef_ord_ram1_b_read;
  assign read_address = watch_form ? dut.coef_bd_ram1_b_address : dut.coef_ord_ram1_b_address;

  // ram1 write of the unchanged store, whatever the RTL under proof does
  logic intended_write;

  always_ff @(posedge clk) begin
    intended_write <= col_valid & (SAMPLES_PER_CYCLE == 4 || col_half);
  end

  // WORD AGAINST THE UNCHANGED STORE
  // Both stores write the same data register at the same address, so the
  // word can differ only after a write that one of them makes alone. The
  // stores start equal and keep their contents through a core reset.
  logic design_at_watch;
  logic intended_at_watch;
  logic differs = 1'b0;

  assign design_at_watch = ram1_write && write_address == watch_address;
  assign intended_at_watch = intended_write && write_address == watch_address;

  always_ff @(posedge clk) begin
    if (design_at_watch || intended_at_watch) begin
      differs <= design_at_watch != intended_at_watch;
    end
  end

  // LIFE OF THE WATCHED REGION
  // Open from its allocation at a candidate's first beat until the decision
  // takes that candidate's costs, then decided until the next allocation.
  // The word counts as written once the unchanged store has written it
  // since the allocation.
  localparam logic [1:0] REGION_FREE = 2'd0;
  localparam logic [1:0] REGION_OPEN = 2'd1;
  localparam logic [1:0] REGION_DECIDED = 2'd2;

  logic [1:0] region_phase;
  logic       allocate;
  logic       decide;
  logic       written;

  assign allocate = dut.region_take && dut.region_id == watch_region;
  assign decide = dut.u_decision.cost_valid && dut.u_decision.head.region == watch_region;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      region_phase <= REGION_FREE;
    end else if (allocate) begin
      region_phase <= REGION_OPEN;
    end else if (decide) begin
      region_phase <= REGION_DECIDED;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || allocate) begin
      written <= 1'b0;
    end else if (intended_at_watch) begin
      written <= 1'b1;
    end
  end

  // The form choice is left free, but with no best so far the design takes
  // the candidate in both forms, and a free choice there would name a stale
  // region.
  always @(posedge clk) begin
    first_candidate_taken : assume (dut.u_decision.have_best || (dut.u_decision.take_ord && dut.u_decision.take_bd));
  end

  // RESULTS PASSED BETWEEN THE TASKS
  // The front task proves coef_front_ok, the back task assumes it and proves
  // coef_back_ok, and the top task assumes both.
  logic watch_read_active;
  logic coef_front_ok;
  logic coef_back_ok;

  assign watch_read_active = dut.u_quant.read_active && dut.u_quant.q_win.region == watch_region;

  assign coef_front_ok = (!(dut.win_valid && dut.win.region == watch_region)
                          || (region_phase == REGION_DECIDED
                              && (dut.u_decision.hold_ord[watch_region] || dut.u_decision.hold_bd[watch_region])
                              && !dut.u_decision.hold_win[watch_region]))
                       && (region_phase != REGION_DECIDED || (written && !differs))
                       && (!(design_at_watch || intended_at_watch) || region_phase != REGION_DECIDED);

  assign coef_back_ok = !watch_read_active || dut.u_decision.hold_win[watch_region];
`endif

`ifdef CHECK_BACK
  // WINNER PATH AGES
  // The last three blocks that entered the winner path, youngest first, with
  // their age in winner-path cycles. Every control register of the path is a
  // function of these, so the stage checks below make the proof inductive.
  localparam int SLOTS = 3;
  localparam int AGE_MAX = 127;

  logic       slot_valid [SLOTS];
  logic [6:0] slot_age [SLOTS];
  logic       slot_bank [SLOTS];
  logic       slot_static [SLOTS];
  logic [2:0] slot_region [SLOTS];
  logic       win_step;

  assign win_step = dut.win_advance;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid[i] <= 1'b0;
        slot_age[i] <= 7'd0;
      end
    end else if (win_step) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_age[i] != 7'(AGE_MAX)) begin
          slot_age[i] <= slot_age[i] + 7'd1;
        end
      end
      if (take) begin
        for (int i = 1; i < SLOTS; i++) begin
          slot_valid[i] <= slot_valid[i-1];
          slot_age[i] <= (slot_age[i-1] == 7'(AGE_MAX)) ? slot_age[i-1] : slot_age[i-1] + 7'd1;
          slot_bank[i] <= slot_bank[i-1];
          slot_static[i] <= slot_static[i-1];
          slot_region[i] <= slot_region[i-1];
        end
        slot_valid[0] <= 1'b1;
        slot_age[0] <= 7'd1;
        slot_bank[0] <= take_bank;
        slot_static[0] <= dut.win.is_static;
        slot_region[0] <= dut.win.region;
      end
    end
  end

  function automatic logic aged(input logic valid, input logic [6:0] age, input int low, input int high);
    return valid && age >= 7'(low) && age <= 7'(high);
  endfunction

  // Block i occupies a stage whose first age is low and last age is high
  function automatic logic [SLOTS-1:0] occupants(input int low, input int high, input logic need_static);
    logic [SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = aged(slot_valid[i], slot_age[i], low, high) && (!need_static || slot_static[i]);
    end
    return result;
  endfunction

  logic [SLOTS-1:0] in_flight;
  logic [2:0]       flight_count;

  always_comb begin
    flight_count = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      in_flight[i] = slot_valid[i] && slot_age[i] <= (slot_static[i] ? 7'd78 : 7'd61);
      flight_count = flight_count + 3'(in_flight[i]);
    end
  end

  logic [63:0] stage_ok;

  always_comb begin
    stage_ok = '1;

    // Slots are 45 cycles apart at least, and the path holds the youngest
    stage_ok[0] = (!slot_valid[1] || (slot_valid[0] && (slot_age[1] == 7'(AGE_MAX) || slot_age[1] >= slot_age[0] + 7'd45)))
               && (!slot_valid[2] || (slot_valid[1] && (slot_age[2] == 7'(AGE_MAX) || slot_age[2] >= slot_age[1] + 7'd45)))
               && (!slot_valid[0] || slot_age[0] != 7'd0);
    stage_ok[1] = (!in_flight[1] || in_flight[0]) && (!in_flight[2] || in_flight[1]) && flight_count == path_count;
    stage_ok[2] = (path_count < 3'd1 || path_bank[0] == slot_bank[path_count - 3'd1])
               && (path_count < 3'd2 || path_bank[1] == slot_bank[path_count - 3'd2])
               && (path_count < 3'd3 || path_bank[2] == slot_bank[0]);

    // Quantizer
    stage_ok[3] = dut.u_quant.interval_count == ((slot_valid[0] && slot_age[0] < 7'd45) ? 6'(7'd45 - slot_age[0]) : 6'd0);
    stage_ok[4] = dut.u_quant.read_active == aged(slot_valid[0], slot_age[0], 1, 16)
               && (!dut.u_quant.read_active || dut.u_quant.coef_read_word == 4'(slot_age[0] - 7'd1));
    stage_ok[5] = dut.u_quant.read_valid[0] == |occupants(2, 17, 1'b0)
               && dut.u_quant.read_valid[1] == |occupants(3, 18, 1'b0)
               && dut.u_quant.coef_valid == |occupants(4, 19, 1'b0)
               && dut.u_quant.product_valid == |occupants(5, 20, 1'b0)
               && dut.u_quant.q_valid == |occupants(6, 21, 1'b0);
    for (int i = 0; i < SLOTS; i++) begin
      if (aged(slot_valid[i], slot_age[i], 2, 17) && dut.u_quant.read_word[0] != 4'(slot_age[i] - 7'd2)) stage_ok[6] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 3, 18) && dut.u_quant.read_word[1] != 4'(slot_age[i] - 7'd3)) stage_ok[6] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 4, 19) && dut.u_quant.coef_word != 4'(slot_age[i] - 7'd4)) stage_ok[7] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 5, 20) && dut.u_quant.product_word != 4'(slot_age[i] - 7'd5)) stage_ok[7] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 6, 21)
          && (dut.u_quant.q_word != 4'(slot_age[i] - 7'd6)
              || dut.u_quant.q_first != (slot_age[i] == 7'd6)
              || dut.u_quant.q_last != (slot_age[i] == 7'd21))) stage_ok[8] = 1'b0;
    end
    stage_ok[9] = !slot_valid[0] || (dut.u_quant.q_win.bank == slot_bank[0] && dut.u_quant.q_win.is_static == slot_static[0]);

    // Dequantizer
    stage_ok[10] = dut.u_dequant.product_valid == |occupants(7, 22, 1'b0)
                && dut.u_dequant.d_valid == |occupants(8, 23, 1'b0);
    for (int i = 0; i < SLOTS; i++) begin
      if (aged(slot_valid[i], slot_age[i], 7, 22)
          && (dut.u_dequant.product_first != (slot_age[i] == 7'd7)
              || dut.u_dequant.product_last != (slot_age[i] == 7'd22))) stage_ok[11] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 8, 23)
          && (dut.u_dequant.d_first != (slot_age[i] == 7'd8)
              || dut.u_dequant.d_last != (slot_age[i] == 7'd23))) stage_ok[11] = 1'b0;
    end
    stage_ok[12] = !(slot_valid[0] && slot_age[0] >= 7'd8)
                || (dut.d_win.bank == slot_bank[0] && dut.d_win.is_static == slot_static[0]);
    stage_ok[13] = !(slot_valid[0] && slot_age[0] < 7'd8 && slot_valid[1])
                || (dut.d_win.bank == slot_bank[1] && dut.d_win.is_static == slot_static[1]);

    // Inverse transform
    stage_ok[14] = dut.u_inv_transform.beat_active == |occupants(24, 54, 1'b0)
                && dut.u_inv_transform.sum_valid == |occupants(24, 55, 1'b0)
                && dut.e_valid == |occupants(41, 56, 1'b0);
    for (int i = 0; i < SLOTS; i++) begin
      if (aged(slot_valid[i], slot_age[i], 24, 54) && dut.u_inv_transform.beat_count != 5'(slot_age[i] - 7'd23)) stage_ok[15] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 24, 55)
          && (dut.u_inv_transform.sum_vertical != (slot_age[i] >= 7'd40)
              || dut.u_inv_transform.sum_beat != 4'(slot_age[i] - 7'd24))) stage_ok[16] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 41, 56) && dut.e_last != (slot_age[i] == 7'd56)) stage_ok[17] = 1'b0;
    end
    stage_ok[18] = !(slot_valid[0] && slot_age[0] >= 7'd9)
                || (dut.u_inv_transform.block_win.bank == slot_bank[0] && dut.u_inv_transform.block_win.is_static == slot_static[0]);
    stage_ok[19] = !(slot_valid[0] && slot_age[0] < 7'd9 && slot_valid[1])
                || (dut.u_inv_transform.block_win.bank == slot_bank[1] && dut.u_inv_transform.block_win.is_static == slot_static[1]);
    stage_ok[20] = !(slot_valid[0] && slot_age[0] >= 7'd24)
                || (dut.e_win.bank == slot_bank[0] && dut.e_win.is_static == slot_static[0]);
    stage_ok[21] = !(slot_valid[0] && slot_age[0] < 7'd24 && slot_valid[1])
                || (dut.e_win.bank == slot_bank[1] && dut.e_win.is_static == slot_static[1]);

    // Reconstruction
    stage_ok[22] = dut.u_recon.delay_valid[0] == |occupants(42, 57, 1'b0)
                && dut.u_recon.delay_valid[1] == |occupants(43, 58, 1'b0)
                && dut.u_recon.delay_valid[2] == |occupants(44, 59, 1'b0)
                && dut.u_recon.base_valid == |occupants(45, 60, 1'b0)
                && dut.u_recon.update_valid == |occupants(46, 61, 1'b1)
                && dut.u_recon.drain_active == |occupants(62, 77, 1'b1)
                && dut.u_recon.out_full == (|occupants(46, 61, 1'b0) || |occupants(63, 78, 1'b1));
    for (int i = 0; i < SLOTS; i++) begin
      for (int s = 0; s < 3; s++) begin
        if (aged(slot_valid[i], slot_age[i], 42 + s, 57 + s)
            && (dut.u_recon.delay_last[s] != (slot_age[i] == 7'(57 + s))
                || dut.u_recon.delay_static[s] != slot_static[i]
                || dut.u_recon.delay_bank[s] != slot_bank[i])) stage_ok[23] = 1'b0;
      end
      if (aged(slot_valid[i], slot_age[i], 45, 60)
          && (dut.u_recon.base_last != (slot_age[i] == 7'd60)
              || dut.u_recon.base_static != slot_static[i]
              || dut.u_recon.base_bank != slot_bank[i])) stage_ok[24] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 46, 61) && slot_static[i]
          && (dut.u_recon.update_last != (slot_age[i] == 7'd61)
              || dut.u_recon.update_bank != slot_bank[i])) stage_ok[25] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 62, 77) && slot_static[i]
          && (dut.u_recon.drain_count != 4'(slot_age[i] - 7'd62)
              || dut.u_recon.drain_bank != slot_bank[i])) stage_ok[26] = 1'b0;
      if ((aged(slot_valid[i], slot_age[i], 46, 61) || (aged(slot_valid[i], slot_age[i], 63, 78) && slot_static[i]))
          && (dut.u_recon.out_last != (slot_static[i] ? slot_age[i] == 7'd78 : slot_age[i] == 7'd61)
              || dut.u_recon.out_bank != slot_bank[i])) stage_ok[27] = 1'b0;
    end
  end

`ifdef CHECK_COEF
  // REGIONS IN THE WINNER PATH
  // A block holds its region from its entry until the reconstruction has
  // read its last prediction word at age 57. The front task proves that an
  // entering block's region is not held by the path, so no two blocks inside
  // share a region and a release never frees the region being read.
  logic [7:0] region_ok;
  logic [1:0] holders;

  always_comb begin
    region_ok = '1;
    holders = 2'd0;
    region_ok[0] = !slot_valid[0] || dut.u_quant.q_win.region == slot_region[0];
    region_ok[1] = (!(slot_valid[0] && slot_age[0] >= 7'd8) || dut.d_win.region == slot_region[0])
                && (!(slot_valid[0] && slot_age[0] < 7'd8 && slot_valid[1]) || dut.d_win.region == slot_region[1])
                && (!(slot_valid[0] && slot_age[0] >= 7'd9) || dut.u_inv_transform.block_win.region == slot_region[0])
                && (!(slot_valid[0] && slot_age[0] < 7'd9 && slot_valid[1]) || dut.u_inv_transform.block_win.region == slot_region[1])
                && (!(slot_valid[0] && slot_age[0] >= 7'd24) || dut.e_win.region == slot_region[0])
                && (!(slot_valid[0] && slot_age[0] < 7'd24 && slot_valid[1]) || dut.e_win.region == slot_region[1]);
    for (int i = 0; i < SLOTS; i++) begin
      if (aged(slot_valid[i], slot_age[i], 42, 57) && dut.u_recon.pred_address[6:4] != slot_region[i]) region_ok[2] = 1'b0;
      if (aged(slot_valid[i], slot_age[i], 1, 57) && slot_region[i] == watch_region) begin
        holders = holders + 2'd1;
        if (!dut.u_decision.hold_win[watch_region]) region_ok[3] = 1'b0;
      end
    end
    region_ok[4] = holders <= 2'd1;
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      back_order : assert (back_ok && &stage_ok);
      coef_front : assume (coef_front_ok);
      coef_back : assert (coef_back_ok && &region_ok);
    end
  end
`else
  always @(posedge clk) begin
    if (reset_seen) begin
      back_order : assert (back_ok && &stage_ok);
    end
  end
`endif
`endif

`ifdef CHECK_FRONT
  // CANDIDATES AFTER THEIR LAST BEAT
  // The two youngest candidates whose last beat the intake has taken, with
  // their age in core cycles, bank and last-candidate flag. The costs of a
  // candidate arrive at age COST_AGE, and the checks below tie every stage of
  // the forward path and the decision to these.
  localparam int CANDIDATES = 2;
  localparam int COST_AGE = (SAMPLES_PER_CYCLE == 4) ? 29 : 49;
  localparam int RESIDUAL_AGE = (SAMPLES_PER_CYCLE == 4) ? 3 : 4;
  localparam int BEAT_CYCLES = 4 / SAMPLES_PER_CYCLE;   // least cycles per intake beat
  localparam int CANDIDATE_AGE_MAX = 63;

  logic       candidate_seen [CANDIDATES];
  logic [5:0] candidate_age [CANDIDATES];
  logic       candidate_bank [CANDIDATES];
  logic       candidate_last [CANDIDATES];
  logic [2:0] candidate_region [CANDIDATES];
  logic       last_beat;

  assign last_beat = dut.u_cand_intake.accept && dut.u_cand_intake.beat == 4'd15;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_seen[i] <= 1'b0;
        candidate_age[i] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (candidate_age[i] != 6'(CANDIDATE_AGE_MAX)) begin
          candidate_age[i] <= candidate_age[i] + 6'd1;
        end
      end
      if (last_beat) begin
        for (int i = 1; i < CANDIDATES; i++) begin
          candidate_seen[i] <= candidate_seen[i-1];
          candidate_age[i] <= (candidate_age[i-1] == 6'(CANDIDATE_AGE_MAX)) ? candidate_age[i-1] : candidate_age[i-1] + 6'd1;
          candidate_bank[i] <= candidate_bank[i-1];
          candidate_last[i] <= candidate_last[i-1];
          candidate_region[i] <= candidate_region[i-1];
        end
        candidate_seen[0] <= 1'b1;
        candidate_age[0] <= 6'd1;
        candidate_bank[0] <= dut.u_cand_intake.use_bank;
        candidate_last[0] <= dut.u_cand_intake.last_candidate;
        candidate_region[0] <= dut.u_cand_intake.use_region;
      end
    end
  end

  function automatic logic [CANDIDATES-1:0] at_age(input int age);
    logic [CANDIDATES-1:0] result;
    for (int i = 0; i < CANDIDATES; i++) begin
      result[i] = candidate_seen[i] && candidate_age[i] == 6'(age);
    end
    return result;
  endfunction

  function automatic logic [CANDIDATES-1:0] aged_between(input int low, input int high);
    logic [CANDIDATES-1:0] result;
    for (int i = 0; i < CANDIDATES; i++) begin
      result[i] = candidate_seen[i] && candidate_age[i] >= 6'(low) && candidate_age[i] <= 6'(high);
    end
    return result;
  endfunction

  // Blocks by state, oldest first: decided and waiting, last candidate in the
  // forward path, and the block in the intake
  logic [1:0] decided;
  logic [1:0] pending;
  logic       in_intake;
  logic [1:0] queued;
  logic [1:0] queue_used;

  always_comb begin
    decided = 2'(dut.win_valid) + 2'(dut.u_decision.held_valid);
    pending = 2'd0;
    queued = 2'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      pending = pending + 2'(aged_between(1, COST_AGE)[i] && candidate_last[i]);
      queued = queued + 2'(aged_between(5, COST_AGE)[i]);
    end
    in_intake = dut.u_cand_intake.candidates != 3'd0;
    queue_used = dut.u_decision.queue_write - dut.u_decision.queue_read;
  end

  logic [31:0] front_stage_ok;
  logic        fwd_beat_ok;

  // FORWARD PATH
  // Both forms run in lockstep behind the same residuals, so they share the
  // candidate ages.
  logic [15:0] forward_ok;

  if (SAMPLES_PER_CYCLE == 4) begin : g_four_forward
    // Beats between the intake and each transform's row pass
    logic [3:0] beats_in_flight;

    assign beats_in_flight = 4'(dut.u_cand_intake.d1_valid) + 4'(dut.u_cand_intake.d2_valid) + 4'(dut.res_valid);

    always_comb begin
      forward_ok = '1;
      forward_ok[0] = (dut.u_fwd_ord.row_phase[0] && dut.u_fwd_ord.row_last) == |at_age(4)
                   && (dut.u_fwd_ord.row_phase[1] && dut.u_fwd_ord.row_last) == |at_age(5)
                   && dut.u_fwd_ord.column_active == |aged_between(6, 21)
                   && dut.u_fwd_ord.pair_last == |at_age(22)
                   && dut.fwd_ord_last == |at_age(23)
                   && (dut.u_rd_ord.s1_valid && dut.u_rd_ord.s1_last) == |at_age(24)
                   && (dut.u_rd_ord.s2_valid && dut.u_rd_ord.s2_last) == |at_age(25)
                   && dut.u_rd_ord.s3_done == |at_age(26)
                   && dut.u_rd_ord.s4_valid == |at_age(27)
                   && dut.u_rd_ord.s5_valid == |at_age(28)
                   && dut.cost_ord_valid == |at_age(29);
      forward_ok[1] = (dut.u_fwd_bd.row_phase[0] && dut.u_fwd_bd.row_last) == |at_age(4)
                   && (dut.u_fwd_bd.row_phase[1] && dut.u_fwd_bd.row_last) == |at_age(5)
                   && dut.u_fwd_bd.column_active == |aged_between(6, 21)
                   && dut.u_fwd_bd.pair_last == |at_age(22)
                   && dut.fwd_bd_last == |at_age(23)
                   && (dut.u_rd_bd.s1_valid && dut.u_rd_bd.s1_last) == |at_age(24)
                   && (dut.u_rd_bd.s2_valid && dut.u_rd_bd.s2_last) == |at_age(25)
                   && dut.u_rd_bd.s3_done == |at_age(26)
                   && dut.u_rd_bd.s4_valid == |at_age(27)
                   && dut.u_rd_bd.s5_valid == |at_age(28)
                   && dut.cost_bd_valid == |at_age(29);
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(6, 21)[i] && (dut.u_fwd_ord.column_count != 4'(candidate_age[i] - 6'd6)
                                       || dut.u_fwd_bd.column_count != 4'(candidate_age[i] - 6'd6))) forward_ok[2] = 1'b0;
      end
      forward_ok[3] = dut.u_fwd_ord.beat == 4'(dut.u_cand_intake.beat - beats_in_flight)
                   && dut.u_fwd_bd.beat == 4'(dut.u_cand_intake.beat - beats_in_flight);
    end
  end else begin : g_two_forward
    // Each intake beat leaves as two half beats, lanes 0 and 1 from d2 and
    // lanes 2 and 3 from d3. The pacing keeps accepted beats two cycles
    // apart, so d1 and d2, or d2 and d3, never hold beats at once.
    logic [4:0] halves_in_flight;

    assign halves_in_flight = 5'(2 * dut.u_cand_intake.d1_valid) + 5'(2 * dut.u_cand_intake.d2_valid)
                            + 5'(dut.u_cand_intake.d3_valid) + 5'(dut.res_valid);

    function automatic logic one_at_most(input logic [3:0] phase);
      return (phase & (phase - 4'd1)) == 4'd0;
    endfunction

    always_comb begin
      forward_ok = '1;

      // Intake pacing
      forward_ok[0] = dut.u_cand_intake.g_two_pace.pace_hold == dut.u_cand_intake.d1_valid
                   && !(dut.u_cand_intake.d1_valid && dut.u_cand_intake.d2_valid)
                   && !(dut.u_cand_intake.d2_valid && dut.u_cand_intake.d3_valid)
                   && (!dut.u_cand_intake.d3_valid || dut.res_valid);

      // Row pass: rows load four cycles apart at least, a candidate's last row
      // at age 4
      forward_ok[1] = dut.u_fwd_ord.beat == 5'({dut.u_cand_intake.beat, 1'b0} - halves_in_flight)
                   && dut.u_fwd_bd.beat == 5'({dut.u_cand_intake.beat, 1'b0} - halves_in_flight);
      forward_ok[2] = one_at_most(dut.u_fwd_ord.row_phase) && one_at_most(dut.u_fwd_ord.array_phase)
                   && dut.u_fwd_ord.array_phase[2:0] == dut.u_fwd_ord.row_phase[3:1]
                   && (!(|dut.u_fwd_ord.row_phase[3:1]) || dut.u_fwd_ord.array_last == dut.u_fwd_ord.row_last)
                   && one_at_most(dut.u_fwd_bd.row_phase) && one_at_most(dut.u_fwd_bd.array_phase)
                   && dut.u_fwd_bd.array_phase[2:0] == dut.u_fwd_bd.row_phase[3:1]
                   && (!(|dut.u_fwd_bd.row_phase[3:1]) || dut.u_fwd_bd.array_last == dut.u_fwd_bd.row_last);
      for (int k = 0; k < 4; k++) begin
        if ((dut.u_fwd_ord.row_phase[k] && dut.u_fwd_ord.row_last) != |at_age(5 + k)) forward_ok[3] = 1'b0;
        if ((dut.u_fwd_bd.row_phase[k] && dut.u_fwd_bd.row_last) != |at_age(5 + k)) forward_ok[3] = 1'b0;
      end
      forward_ok[4] = (dut.u_fwd_ord.array_phase[3] && dut.u_fwd_ord.array_last) == |at_age(9)
                   && (dut.u_fwd_bd.array_phase[3] && dut.u_fwd_bd.array_last) == |at_age(9);

      // Column pass of 32 cycles from age 10
      forward_ok[5] = dut.u_fwd_ord.column_active == |aged_between(10, 41)
                   && dut.u_fwd_ord.pair_valid == |aged_between(11, 42)
                   && dut.u_fwd_ord.pair_last == |at_age(42)
                   && dut.fwd_ord_valid == |aged_between(12, 43)
                   && dut.fwd_ord_last == |at_age(43)
                   && dut.u_fwd_bd.column_active == |aged_between(10, 41)
                   && dut.u_fwd_bd.pair_valid == |aged_between(11, 42)
                   && dut.u_fwd_bd.pair_last == |at_age(42)
                   && dut.fwd_bd_valid == |aged_between(12, 43)
                   && dut.fwd_bd_last == |at_age(43);
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(10, 41)[i] && (dut.u_fwd_ord.column_count != 5'(candidate_age[i] - 6'd10)
                                        || dut.u_fwd_bd.column_count != 5'(candidate_age[i] - 6'd10))) forward_ok[6] = 1'b0;
      end

      // Estimates
      forward_ok[7] = dut.u_rd_ord.s1_valid == |aged_between(13, 44)
                   && (dut.u_rd_ord.s1_valid && dut.u_rd_ord.s1_last) == |at_age(44)
                   && dut.u_rd_ord.s2_valid == |aged_between(14, 45)
                   && (dut.u_rd_ord.s2_valid && dut.u_rd_ord.s2_last) == |at_age(45)
                   && dut.u_rd_ord.s3_done == |at_age(46)
                   && dut.u_rd_ord.s4_valid == |at_age(47)
                   && dut.u_rd_ord.s5_valid == |at_age(48)
                   && dut.cost_ord_valid == |at_age(49);
      forward_ok[8] = dut.u_rd_bd.s1_valid == |aged_between(13, 44)
                   && (dut.u_rd_bd.s1_valid && dut.u_rd_bd.s1_last) == |at_age(44)
                   && dut.u_rd_bd.s2_valid == |aged_between(14, 45)
                   && (dut.u_rd_bd.s2_valid && dut.u_rd_bd.s2_last) == |at_age(45)
                   && dut.u_rd_bd.s3_done == |at_age(46)
                   && dut.u_rd_bd.s4_valid == |at_age(47)
                   && dut.u_rd_bd.s5_valid == |at_age(48)
                   && dut.cost_bd_valid == |at_age(49);
    end
  end

  always_comb begin
    front_stage_ok = '1;

    // Spacing and the intake's own beat count
    front_stage_ok[0] = (!candidate_seen[1] || (candidate_seen[0] && (candidate_age[1] == 6'(CANDIDATE_AGE_MAX)
                                                                      || 7'(candidate_age[1]) >= 7'(candidate_age[0]) + 7'(16 * BEAT_CYCLES))))
                     && (!candidate_seen[0] || candidate_age[0] == 6'(CANDIDATE_AGE_MAX)
                         || 7'(candidate_age[0]) >= 7'(BEAT_CYCLES) * 7'(dut.u_cand_intake.beat) + 7'd1)
                     && (!candidate_seen[0] || candidate_age[0] != 6'd0);

    // Intake delay line
    front_stage_ok[1] = (dut.u_cand_intake.d1_valid && dut.u_cand_intake.d1_last) == |at_age(1)
                     && (dut.u_cand_intake.d2_valid && dut.u_cand_intake.d2_last) == |at_age(2)
                     && (dut.u_cand_intake.d3_valid && dut.u_cand_intake.d3_last) == |at_age(3)
                     && dut.candidate_valid == |at_age(4)
                     && (dut.res_valid && dut.res_last) == |at_age(RESIDUAL_AGE);
    for (int i = 0; i < CANDIDATES; i++) begin
      if (at_age(1)[i] && (dut.u_cand_intake.d1_closing.bank != candidate_bank[i] || dut.u_cand_intake.d1_closing.last != candidate_last[i])) front_stage_ok[2] = 1'b0;
      if (at_age(2)[i] && (dut.u_cand_intake.d2_closing.bank != candidate_bank[i] || dut.u_cand_intake.d2_closing.last != candidate_last[i])) front_stage_ok[2] = 1'b0;
      if (at_age(3)[i] && (dut.u_cand_intake.d3_closing.bank != candidate_bank[i] || dut.u_cand_intake.d3_closing.last != candidate_last[i])) front_stage_ok[2] = 1'b0;
      if (at_age(4)[i] && (dut.candidate.bank != candidate_bank[i] || dut.candidate.last != candidate_last[i])) front_stage_ok[2] = 1'b0;
    end

    // Decision queue
    front_stage_ok[7] = 2'(queued) == queue_used && queued <= 2'd2;
    // The older queued candidate sits at the read pointer
    if (queued == 2'd1) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(5, COST_AGE)[i]
            && (dut.u_decision.queue[dut.u_decision.queue_read].bank != candidate_bank[i]
                || dut.u_decision.queue[dut.u_decision.queue_read].last != candidate_last[i])) front_stage_ok[8] = 1'b0;
      end
    end
    if (queued == 2'd2) begin
      if (dut.u_decision.queue[dut.u_decision.queue_read].bank != candidate_bank[1]
          || dut.u_decision.queue[dut.u_decision.queue_read].last != candidate_last[1]
          || dut.u_decision.queue[dut.u_decision.queue_read + 2'd1].bank != candidate_bank[0]
          || dut.u_decision.queue[dut.u_decision.queue_read + 2'd1].last != candidate_last[0]) front_stage_ok[8] = 1'b0;
    end

    // Open blocks: decided, pending in the forward path, in the intake
    front_stage_ok[9] = 3'(dut.u_decision.open_blocks) == 3'(decided) + 3'(pending) + 3'(in_intake)
                     && (!dut.u_decision.held_valid || dut.win_valid);
    front_stage_ok[10] = (!dut.win_valid || dut.win.bank == open_bank[0])
                      && (!dut.u_decision.held_valid || dut.u_decision.held.bank == open_bank[1]);
    // Pending blocks follow the decided ones, the younger candidate last
    if (pending == 2'd1) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(1, COST_AGE)[i] && candidate_last[i] && candidate_bank[i] != open_bank[decided]) front_stage_ok[11] = 1'b0;
      end
    end
    if (pending == 2'd2 && (candidate_bank[1] != open_bank[decided] || candidate_bank[0] != open_bank[decided + 2'd1])) front_stage_ok[11] = 1'b0;
    front_stage_ok[12] = !in_intake || (dut.u_cand_intake.mb_bank == open_bank[decided + pending]);
    // A candidate that is not its block's last belongs to the next younger
    // block in the path, or to the block in the intake
    if (aged_between(1, COST_AGE)[0] && !candidate_last[0]
        && !(in_intake && candidate_bank[0] == dut.u_cand_intake.mb_bank)) front_stage_ok[13] = 1'b0;
    if (aged_between(1, COST_AGE)[1] && !candidate_last[1]
        && !(candidate_last[0] ? candidate_bank[1] == candidate_bank[0]
                               : (in_intake && candidate_bank[1] == dut.u_cand_intake.mb_bank))) front_stage_ok[13] = 1'b0;
    front_stage_ok[14] = !dut.u_cand_intake.aligned || open_count == 3'd0 || dut.u_cand_intake.mb_bank == open_bank[open_count - 3'd1];
  end

`ifdef CHECK_COEF
  // COEFFICIENT WRITES OF EACH CANDIDATE
  // The column pass writes a candidate's words from age STORE_AGE, one a
  // cycle at four lanes and half 0 then half 1 of each at two. Every stage
  // from the intake on carries the candidate's region with it.
  localparam int COLUMN_AGE = (SAMPLES_PER_CYCLE == 4) ? 6 : 10;
  localparam int PASS_CYCLES = 64 / SAMPLES_PER_CYCLE;
  localparam int STORE_AGE = COLUMN_AGE + 3;

  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= core_reset;
  end

  function automatic logic [3:0] pass_word(input logic [5:0] age, input int first);
    logic [5:0] beat;
    beat = age - 6'(first);
    return (SAMPLES_PER_CYCLE == 4) ? beat[3:0] : beat[4:1];
  endfunction

  function automatic logic pass_half(input logic [5:0] age, input int first);
    logic [5:0] beat;
    beat = age - 6'(first);
    return (SAMPLES_PER_CYCLE == 4) ? 1'b0 : beat[0];
  endfunction

  logic pair_half_ok;

  if (SAMPLES_PER_CYCLE == 2) begin : g_two_pair
    always_comb begin
      pair_half_ok = 1'b1;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(COLUMN_AGE + 1, COLUMN_AGE + PASS_CYCLES)[i]
            && (dut.u_fwd_ord.g_two_column.pair_half != pass_half(candidate_age[i], COLUMN_AGE + 1)
                || dut.u_fwd_bd.g_two_column.pair_half != pass_half(candidate_age[i], COLUMN_AGE + 1))) pair_half_ok = 1'b0;
      end
    end
  end else begin : g_four_pair
    assign pair_half_ok = 1'b1;
  end

  logic [CANDIDATES-1:0] low_store;
  logic [CANDIDATES-1:0] high_store;
  logic [15:0]           coef_stage_ok;

  always_comb begin
    coef_stage_ok = '1;
    for (int i = 0; i < CANDIDATES; i++) begin
      low_store[i] = aged_between(STORE_AGE, STORE_AGE + PASS_CYCLES - 1)[i] && !pass_half(candidate_age[i], STORE_AGE);
      high_store[i] = aged_between(STORE_AGE, STORE_AGE + PASS_CYCLES - 1)[i]
                   && (SAMPLES_PER_CYCLE == 4 || pass_half(candidate_age[i], STORE_AGE));
    end

    // Intake to the transforms
    for (int i = 0; i < CANDIDATES; i++) begin
      if (at_age(1)[i] && (dut.u_cand_intake.d1_tag[2:0] != candidate_region[i]
                           || dut.u_cand_intake.d1_closing.region != candidate_region[i])) coef_stage_ok[0] = 1'b0;
      if (at_age(2)[i] && (dut.u_cand_intake.d2_tag[2:0] != candidate_region[i]
                           || dut.u_cand_intake.d2_closing.region != candidate_region[i])) coef_stage_ok[0] = 1'b0;
      if (at_age(3)[i] && dut.u_cand_intake.d3_closing.region != candidate_region[i]) coef_stage_ok[0] = 1'b0;
      if (at_age(4)[i] && dut.candidate.region != candidate_region[i]) coef_stage_ok[0] = 1'b0;
      if (aged_between(3, RESIDUAL_AGE)[i] && dut.res_tag[2:0] != candidate_region[i]) coef_stage_ok[1] = 1'b0;
      if (aged_between(RESIDUAL_AGE + 1, 5)[i]
          && (dut.u_fwd_ord.row_tag[2:0] != candidate_region[i] || dut.u_fwd_bd.row_tag[2:0] != candidate_region[i])) coef_stage_ok[2] = 1'b0;
      if (aged_between(COLUMN_AGE - 4, COLUMN_AGE - 1)[i] && SAMPLES_PER_CYCLE == 2
          && (dut.u_fwd_ord.array_tag[2:0] != candidate_region[i] || dut.u_fwd_bd.array_tag[2:0] != candidate_region[i])) coef_stage_ok[2] = 1'b0;
    end

    // Column pass, pair and output stages of both forms
    coef_stage_ok[3] = dut.u_fwd_ord.pair_valid == |aged_between(COLUMN_AGE + 1, COLUMN_AGE + PASS_CYCLES)
                    && dut.u_fwd_bd.pair_valid == |aged_between(COLUMN_AGE + 1, COLUMN_AGE + PASS_CYCLES)
                    && dut.fwd_ord_valid == |aged_between(COLUMN_AGE + 2, COLUMN_AGE + PASS_CYCLES + 1)
                    && dut.fwd_bd_valid == |aged_between(COLUMN_AGE + 2, COLUMN_AGE + PASS_CYCLES + 1);
    for (int i = 0; i < CANDIDATES; i++) begin
      if (aged_between(COLUMN_AGE, COLUMN_AGE + PASS_CYCLES - 1)[i]
          && (dut.u_fwd_ord.column_tag[2:0] != candidate_region[i] || dut.u_fwd_bd.column_tag[2:0] != candidate_region[i])) coef_stage_ok[4] = 1'b0;
      if (aged_between(COLUMN_AGE + 1, COLUMN_AGE + PASS_CYCLES)[i]
          && (dut.u_fwd_ord.pair_tag[2:0] != candidate_region[i] || dut.u_fwd_bd.pair_tag[2:0] != candidate_region[i]
              || dut.u_fwd_ord.pair_word != pass_word(candidate_age[i], COLUMN_AGE + 1)
              || dut.u_fwd_bd.pair_word != pass_word(candidate_age[i], COLUMN_AGE + 1))) coef_stage_ok[5] = 1'b0;
      if (aged_between(COLUMN_AGE + 2, COLUMN_AGE + PASS_CYCLES + 1)[i]
          && (dut.fwd_ord_tag[2:0] != candidate_region[i] || dut.fwd_bd_tag[2:0] != candidate_region[i]
              || dut.fwd_ord_word != pass_word(candidate_age[i], COLUMN_AGE + 2)
              || dut.fwd_bd_word != pass_word(candidate_age[i], COLUMN_AGE + 2)
              || dut.fwd_ord_half != pass_half(candidate_age[i], COLUMN_AGE + 2)
              || dut.fwd_bd_half != pass_half(candidate_age[i], COLUMN_AGE + 2))) coef_stage_ok[6] = 1'b0;
    end
    coef_stage_ok[11] = pair_half_ok;

    // Store writes, skipped in the cycle after a core reset because the
    // store's write registers have no reset
    if (!reset_last) begin
      coef_stage_ok[7] = dut.coef_ord_ram0_a_write == |low_store
                      && dut.coef_bd_ram0_a_write == |low_store
                      && intended_write == |high_store;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(STORE_AGE, STORE_AGE + PASS_CYCLES - 1)[i]
            && (dut.coef_ord_ram0_a_address != {1'b0, candidate_region[i], pass_word(candidate_age[i], STORE_AGE)}
                || dut.coef_bd_ram0_a_address != {1'b0, candidate_region[i], pass_word(candidate_age[i], STORE_AGE)}
                || write_address != {1'b0, candidate_region[i], pass_word(candidate_age[i], STORE_AGE)})) coef_stage_ok[8] = 1'b0;
      end
    end

    // The RTL under proof writes ram1 only where ram0 or the unchanged store
    // write
    coef_stage_ok[9] = !ram1_write || ram0_write || intended_write;

    // Decision queue
    if (queued == 2'd1) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (aged_between(5, COST_AGE)[i] && dut.u_decision.queue[dut.u_decision.queue_read].region != candidate_region[i]) coef_stage_ok[10] = 1'b0;
      end
    end
    if (queued == 2'd2
        && (dut.u_decision.queue[dut.u_decision.queue_read].region != candidate_region[1]
            || dut.u_decision.queue[dut.u_decision.queue_read + 2'd1].region != candidate_region[0])) coef_stage_ok[10] = 1'b0;
  end

  // OWNER AND POINTERS OF THE WATCHED REGION
  // The region is open exactly while one candidate owns it: the one in the
  // intake or one whose costs have not yet arrived. A decided region is
  // named by the best so far, the winner or the held winner, one of them at
  // most, and each keeps the form's hold bit.
  logic [2:0] owners;
  logic       owned;
  logic       best_ord;
  logic       best_bd;
  logic       win_ord;
  logic       win_bd;
  logic       held_ord;
  logic       held_bd;
  logic [2:0] classes;
  logic [7:0] region_ok;

  always_comb begin
    owners = 3'(dut.u_cand_intake.beat != 4'd0 && dut.u_cand_intake.region == watch_region);
    for (int i = 0; i < CANDIDATES; i++) begin
      owners = owners + 3'(aged_between(1, COST_AGE)[i] && candidate_region[i] == watch_region);
    end
    owned = owners != 3'd0;
    best_ord = dut.u_decision.have_best && dut.u_decision.best_ord_region == watch_region;
    best_bd = dut.u_decision.have_best && dut.u_decision.best_bd_region == watch_region;
    win_ord = dut.win_valid && dut.u_decision.win_ord_region == watch_region;
    win_bd = dut.win_valid && dut.u_decision.win_bd_region == watch_region;
    held_ord = dut.u_decision.held_valid && dut.u_decision.held_win_ord_region == watch_region;
    held_bd = dut.u_decision.held_valid && dut.u_decision.held_win_bd_region == watch_region;
    classes = 3'(owned) + 3'(best_ord || best_bd) + 3'(win_ord || win_bd) + 3'(held_ord || held_bd);

    region_ok = '1;
    region_ok[0] = region_phase != 2'd3 && (region_phase == REGION_OPEN) == owned && owners <= 3'd1 && classes <= 3'd1;
    region_ok[1] = !owned || (dut.u_decision.hold_ord[watch_region] && dut.u_decision.hold_bd[watch_region]
                              && !dut.u_decision.hold_win[watch_region]);
    region_ok[2] = !(best_ord || win_ord || held_ord)
                || (dut.u_decision.hold_ord[watch_region] && region_phase == REGION_DECIDED && !dut.u_decision.hold_win[watch_region]);
    region_ok[3] = !(best_bd || win_bd || held_bd)
                || (dut.u_decision.hold_bd[watch_region] && region_phase == REGION_DECIDED && !dut.u_decision.hold_win[watch_region]);
    region_ok[4] = (!dut.win_valid
                    || dut.win.region == (dut.win.form ? dut.u_decision.win_bd_region : dut.u_decision.win_ord_region))
                && (!dut.u_decision.held_valid
                    || dut.u_decision.held.region == (dut.u_decision.held.form ? dut.u_decision.held_win_bd_region
                                                                               : dut.u_decision.held_win_ord_region));
  end

  // WATCHED WORD OF ITS OWNER
  // From the cycle after its half-1 write the word is written and equal to
  // the unchanged store's.
  logic word_ok;

  always_comb begin
    word_ok = 1'b1;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate_seen[i] && candidate_region[i] == watch_region
          && 7'(candidate_age[i]) >= 7'(STORE_AGE) + ((SAMPLES_PER_CYCLE == 4) ? 7'(watch_word) + 7'd1 : 7'(2 * watch_word) + 7'd2)
          && candidate_age[i] <= 6'(COST_AGE)
          && !(written && !differs)) word_ok = 1'b0;
    end
  end

  // The bank term's front task proves front_order, on the mutated copy too,
  // and needs pdr for it. Here it is assumed, so that k-induction suffices.
  always @(posedge clk) begin
    if (reset_seen) begin
      front_order : assume (front_ok && &front_stage_ok && &forward_ok);
      coef_stages : assert (&coef_stage_ok);
      coef_regions : assert (&region_ok);
      coef_word : assert (word_ok);
      coef_front : assert (coef_front_ok);
    end
  end
`else
  always @(posedge clk) begin
    if (reset_seen) begin
      front_order : assert (front_ok && &front_stage_ok && &forward_ok);
    end
  end
`endif
`elsif CHECK_BACK
`elsif CHECK_COEF
  // RAM1 READS OF THE WATCHED WORD
  // A block is read from its entry into the winner path, when its region is
  // decided, and the region stays held by the path through the reads. The
  // word then equals the unchanged store's, and no write meets the read.
  logic read_at_watch;

  assign read_at_watch = ram1_read && read_address == watch_address;

  always @(posedge clk) begin
    if (reset_seen) begin
      coef_front : assume (coef_front_ok);
      coef_back : assume (coef_back_ok);
      coef_read : assert ((!watch_read_active || region_phase == REGION_DECIDED)
                          && (!read_at_watch || (!differs && !design_at_watch && !intended_at_watch)));
    end
  end
`else
  always @(posedge clk) begin
    if (reset_seen) begin
      front_order : assume (front_ok);
      back_order : assume (back_ok);
    end
  end

  // BLOCKS OF THE OTHER BANK
  // A bank switch happens at a macroblock start whose block takes the other
  // bank. Blocks of the previous bank are then the oldest in flight, and the
  // blocks started since the switch are counted up to seven.
  logic [2:0] new_blocks;
  logic       current_bank;

  assign current_bank = dut.u_regs.current_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      new_blocks <= 3'd7;
    end else if (start && start_bank != current_bank) begin
      new_blocks <= 3'd1;
    end else if (start && new_blocks != 3'd7) begin
      new_blocks <= new_blocks + 3'd1;
    end
  end

  logic       flight_bank [2*DEPTH];
  logic [3:0] flight_count;
  logic [3:0] bank_count [2];
  logic [3:0] old_count;
  logic       old_first;

  always_comb begin
    flight_count = 4'(path_count) + 4'(open_count);
    for (int i = 0; i < 2 * DEPTH; i++) begin
      flight_bank[i] = (i < int'(path_count)) ? path_bank[i < DEPTH ? i : 0]
                     : open_bank[(i - int'(path_count)) >= 0 && (i - int'(path_count)) < DEPTH ? i - int'(path_count) : 0];
    end
    bank_count[0] = 4'd0;
    bank_count[1] = 4'd0;
    old_count = 4'd0;
    old_first = 1'b1;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      if (i < int'(flight_count)) begin
        bank_count[flight_bank[i]] = bank_count[flight_bank[i]] + 4'd1;
        if (flight_bank[i] != current_bank) begin
          old_count = old_count + 4'd1;
          if (i > 0 && flight_bank[i-1] == current_bank) begin
            old_first = 1'b0;
          end
        end
      end
    end
  end

  logic [7:0] top_ok;

  always_comb begin
    top_ok = '1;
    top_ok[0] = dut.u_regs.blocks_in_flight[0] == bank_count[0] && dut.u_regs.blocks_in_flight[1] == bank_count[1];
    top_ok[1] = old_first;
    top_ok[2] = old_count == 4'd0 || (new_blocks != 3'd7 && flight_count >= old_count + 4'(new_blocks));
    top_ok[3] = new_blocks == 3'd7
             || (dut.u_cand_intake.aligned
                 && (dut.u_cand_intake.expect_mb ? new_blocks >= 3'd6
                                                 : new_blocks == dut.u_cand_intake.block + 3'(dut.u_cand_intake.candidates != 3'd0)));
    top_ok[4] = dut.u_cand_intake.aligned || flight_count == 4'd0;
  end

  // MACROBLOCK START HELD ONLY BY THE BANK TERM
  // Every other condition of the intake's in_ready holds for a macroblock
  // start. The term ~(apply_pending & other_busy) of bank_ok then decides
  // in_ready, so it must be 1 for the design to equal its mutant. The block
  // accounting above is checked with it.
  logic start_open;

  assign start_open = dut.u_cand_intake.bank_valid
                    & ~dut.u_cand_intake.drop
                    & dut.u_cand_intake.starts_mb
                    & dut.u_cand_intake.source_present
                    & dut.u_cand_intake.region_available
                    & dut.u_cand_intake.decision_room;

  always @(posedge clk) begin
    if (reset_seen) begin
      bank_term_inert : assert (!(start_open && dut.u_regs.apply_pending && dut.u_regs.other_busy) && &top_ok);
    end
  end
`endif

endmodule
