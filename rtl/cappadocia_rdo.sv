// Residual transform and mode-decision stage of the surveillance encoder.
module cappadocia_rdo
  import rdo_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // SOURCE STREAM
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  input  logic        src_last,

  // CANDIDATE STREAM
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [71:0] cand_data,

  // RECONSTRUCTION STREAM
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic        rec_bg,

  // LEVEL STREAM
  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [31:0] lvl_data,
  output logic        lvl_last,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // Scan chains replace this tie when they are stitched in layout
  assign scan_out = 8'd0;

  if (SAMPLES_PER_CYCLE != 2 && SAMPLES_PER_CYCLE != 4) begin : g_illegal_samples_per_cycle
    $error("SAMPLES_PER_CYCLE must be 2 or 4");
  end

  // ---------------------------------------------------------------------
  // RESETS AND CLOCK GATING
  // ---------------------------------------------------------------------

  logic core_rst_n;
  logic axil_reset_n;
  logic core_ready_enable;
  logic axil_ready_enable;
  logic gate_test_enable;
  logic win_advance;
  logic win_gate_enable;
  logic win_clk;

  rdo_reset_sync u_core_reset_sync (
    .clk            (clk),
    .reset_n_in     (rst_n),
    .test_mode      (test_mode),
    .reset_n_out    (core_rst_n),
    .reset_n_synced (core_ready_enable)
  );

  rdo_reset_sync u_axil_reset_sync (
    .clk            (axil_clk),
    .reset_n_in     (axil_rst_n),
    .test_mode      (test_mode),
    .reset_n_out    (axil_reset_n),
    .reset_n_synced (axil_ready_enable)
  );

  assign gate_test_enable = scan_en;

  // The winner path also runs during reset, so its synchronous reset takes
  // effect whatever the level and reconstruction room was before.
  assign win_gate_enable = win_advance | ~core_rst_n;

  rdo_clock_gate u_win_gate (
    .clk            (clk),
    .enable      (win_gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (win_clk)
  );

  // ---------------------------------------------------------------------
  // INTERNAL SIGNALS
  // ---------------------------------------------------------------------

  // Port register slices
  logic              src_in_valid;
  logic              src_in_ready;
  logic [63:0]       src_in_data;
  logic              src_in_last;
  logic              cand_in_valid;
  logic              cand_in_ready;
  logic [71:0]       cand_in_data;
  logic              rec_out_valid;
  logic              rec_out_ready;
  logic [31:0]       rec_out_data;
  logic              rec_out_last;
  logic              rec_out_bg;
  logic              lvl_out_valid;
  logic              lvl_out_ready;
  logic [31:0]       lvl_out_data;
  logic              lvl_out_last;

  // Source buffer
  logic              orig_write;
  logic [7:0]        orig_write_address;
  logic [31:0]       orig_write_data;
  logic              src_bg_write;
  logic [7:0]        src_bg_address;
  logic [31:0]       src_bg_data;
  logic              bg_port_busy;
  logic [6:0]        slot_fill0;
  logic [6:0]        slot_fill1;
  logic              src_error_pulse;

  // Candidate intake
  logic              orig_read;
  logic [7:0]        orig_read_address;
  logic [31:0]       orig_read_data;
  logic              bg_eval_read;
  logic [7:0]        bg_eval_address;
  logic [31:0]       bg_eval_data;
  logic              pred_write;
  logic [7:0]        pred_write_address;
  logic [31:0]       pred_ord_write_data;
  logic [31:0]       pred_bd_write_data;
  logic              region_available;
  logic [2:0]        region_id;
  logic              region_take;
  logic              bank_ok;
  logic              next_mb_bank;
  logic              mb_start_pulse;
  logic              bank_valid;
  logic              block_start_pulse;
  logic              block_start_bank;
  logic              decision_room;
  logic              res_valid;
  logic              res_first;
  logic              res_last;
  logic [9*SAMPLES_PER_CYCLE-1:0]  res_ord;
  logic [10*SAMPLES_PER_CYCLE-1:0] res_bd;
  logic [3:0]        res_tag;
  logic              candidate_valid;
  candidate_t        candidate;
  logic              candidate_pulse;
  logic              cand_error_pulse;

  // Forward transforms
  logic                            fwd_ord_valid;
  logic [3:0]                      fwd_ord_word;
  logic                            fwd_ord_half;
  logic [16*SAMPLES_PER_CYCLE-1:0] fwd_ord_coef;
  logic                            fwd_ord_last;
  logic [3:0]                      fwd_ord_tag;
  logic                            fwd_bd_valid;
  logic [3:0]                      fwd_bd_word;
  logic                            fwd_bd_half;
  logic [16*SAMPLES_PER_CYCLE-1:0] fwd_bd_coef;
  logic                            fwd_bd_last;
  logic [3:0]                      fwd_bd_tag;

  // Coefficient stores and their SRAM ports
  logic              coef_ord_ram0_a_write;
  logic [7:0]        coef_ord_ram0_a_address;
  logic [31:0]       coef_ord_ram0_a_data;
  logic              coef_ord_ram1_a_write;
  logic [7:0]        coef_ord_ram1_a_address;
  logic [31:0]       coef_ord_ram1_a_data;
  logic              coef_ord_ram0_b_read;
  logic [7:0]        coef_ord_ram0_b_address;
  logic              coef_ord_ram1_b_read;
  logic [7:0]        coef_ord_ram1_b_address;
  logic [31:0]       coef_ord_ram0_b_data;
  logic [31:0]       coef_ord_ram1_b_data;
  logic              coef_bd_ram0_a_write;
  logic [7:0]        coef_bd_ram0_a_address;
  logic [31:0]       coef_bd_ram0_a_data;
  logic              coef_bd_ram1_a_write;
  logic [7:0]        coef_bd_ram1_a_address;
  logic [31:0]       coef_bd_ram1_a_data;
  logic              coef_bd_ram0_b_read;
  logic [7:0]        coef_bd_ram0_b_address;
  logic              coef_bd_ram1_b_read;
  logic [7:0]        coef_bd_ram1_b_address;
  logic [31:0]       coef_bd_ram0_b_data;
  logic [31:0]       coef_bd_ram1_b_data;
  logic [63:0]       coef_ord_data;
  logic [63:0]       coef_bd_data;

  // Rate and distortion, decision
  logic              cost_ord_valid;
  logic [31:0]       cost_ord;
  logic              cost_bd_valid;
  logic [31:0]       cost_bd;
  settings_t         bank0;
  settings_t         bank1;
  logic              region_release_pulse;
  logic [2:0]        region_release_id;
  logic              win_valid;
  winner_t           win;
  logic              win_ready;
  logic              win_take;
  logic              block_pulse;
  logic              static_pulse;
  logic              bd_win_pulse;

  // Quantizer and coefficient reads
  logic              level_empty;
  logic              coef_read_enable;
  logic              coef_read_form;
  logic [2:0]        coef_read_region;
  logic [3:0]        coef_read_word;
  logic              q_valid;
  logic [3:0]        q_word;
  logic [63:0]       q_level;
  logic              q_first;
  logic              q_last;
  winner_t           q_win;

  // Level output
  logic              level_room;

  // Dequantizer and inverse transform
  logic              d_valid;
  logic [3:0]        d_word;
  logic [63:0]       d_coef;
  logic              d_first;
  logic              d_last;
  winner_t           d_win;
  logic              e_valid;
  logic [3:0]        e_beat;
  logic [71:0]       e_sample;
  logic              e_last;
  winner_t           e_win;

  // Reconstruction
  logic              pred_read;
  logic              pred_form;
  logic [7:0]        pred_read_address;
  logic [31:0]       pred_ord_read_data;
  logic [31:0]       pred_bd_read_data;
  logic              recon_bg_read;
  logic [7:0]        recon_bg_address;
  logic [31:0]       recon_bg_data;
  logic              rec_room;
  logic              slot_release_pulse;
  logic              slot_release_id;
  logic              block_done_pulse;
  logic              block_done_bank;

  // Write-only SRAM ports leave their capture registers unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       orig_a_unused;
  logic [31:0]       coef_ord_ram0_a_unused;
  logic [31:0]       coef_ord_ram1_a_unused;
  logic [31:0]       coef_bd_ram0_a_unused;
  logic [31:0]       coef_bd_ram1_a_unused;
  logic [31:0]       pred_ord_a_unused;
  logic [31:0]       pred_bd_a_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------
  // PORT REGISTER SLICES
  // ---------------------------------------------------------------------

  rdo_skid_buffer #(
    .WIDTH          (65),
    .HOLD_IDLE_DATA (1'b1)
  ) u_src_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ready_enable (core_ready_enable),
    .test_enable (gate_test_enable),
    .in_enable (1'b1),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .in_data   ({src_last, src_data}),
    .out_valid (src_in_valid),
    .out_ready (src_in_ready),
    .out_data  ({src_in_last, src_in_data})
  );

  // The candidate port stays closed until the core holds a settings bank, so
  // the slice cannot take beats that the intake must refuse after a core reset.
  rdo_skid_buffer #(
    .WIDTH          (72),
    .HOLD_IDLE_DATA (1'b1)
  ) u_cand_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ready_enable (core_ready_enable),
    .test_enable (gate_test_enable),
    .in_enable (bank_valid),
    .in_valid  (cand_valid),
    .in_ready  (cand_ready),
    .in_data   (cand_data),
    .out_valid (cand_in_valid),
    .out_ready (cand_in_ready),
    .out_data  (cand_in_data)
  );

  rdo_skid_buffer #(
    .WIDTH (34)
  ) u_rec_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ready_enable (core_ready_enable),
    .test_enable (gate_test_enable),
    .in_enable (1'b1),
    .in_valid  (rec_out_valid),
    .in_ready  (rec_out_ready),
    .in_data   ({rec_out_bg, rec_out_last, rec_out_data}),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  ({rec_bg, rec_last, rec_data})
  );

  rdo_skid_buffer #(
    .WIDTH (33)
  ) u_lvl_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ready_enable (core_ready_enable),
    .test_enable (gate_test_enable),
    .in_enable (1'b1),
    .in_valid  (lvl_out_valid),
    .in_ready  (lvl_out_ready),
    .in_data   ({lvl_out_last, lvl_out_data}),
    .out_valid (lvl_valid),
    .out_ready (lvl_ready),
    .out_data  ({lvl_last, lvl_data})
  );

  // ---------------------------------------------------------------------
  // SOURCE AND CANDIDATE INTAKE
  // ---------------------------------------------------------------------

  rdo_src_buffer u_src_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (src_in_valid),
    .in_data            (src_in_data),
    .in_last            (src_in_last),
    .in_ready           (src_in_ready),
    .orig_write         (orig_write),
    .orig_address       (orig_write_address),
    .orig_data          (orig_write_data),
    .bg_write           (src_bg_write),
    .bg_address         (src_bg_address),
    .bg_data            (src_bg_data),
    .bg_port_busy       (bg_port_busy),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .error_pulse        (src_error_pulse)
  );

  rdo_cand_intake #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_cand_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (gate_test_enable),
    .in_valid           (cand_in_valid),
    .in_data            (cand_in_data),
    .in_ready           (cand_in_ready),
    .slot_fill0         (slot_fill0),
    .slot_fill1         (slot_fill1),
    .slot_release_pulse (slot_release_pulse),
    .slot_release_id    (slot_release_id),
    .orig_read          (orig_read),
    .orig_address       (orig_read_address),
    .orig_read_data     (orig_read_data),
    .bg_read            (bg_eval_read),
    .bg_address         (bg_eval_address),
    .bg_read_data       (bg_eval_data),
    .pred_write         (pred_write),
    .pred_address       (pred_write_address),
    .pred_ord_data      (pred_ord_write_data),
    .pred_bd_data       (pred_bd_write_data),
    .region_available   (region_available),
    .region_id          (region_id),
    .region_take        (region_take),
    .bank_ok            (bank_ok),
    .next_mb_bank       (next_mb_bank),
    .mb_start_pulse     (mb_start_pulse),
    .bank_valid         (bank_valid),
    .block_start_pulse  (block_start_pulse),
    .block_start_bank   (block_start_bank),
    .decision_room      (decision_room),
    .res_valid          (res_valid),
    .res_first          (res_first),
    .res_last           (res_last),
    .res_ord            (res_ord),
    .res_bd             (res_bd),
    .res_tag            (res_tag),
    .candidate_valid    (candidate_valid),
    .candidate          (candidate),
    .candidate_pulse    (candidate_pulse),
    .error_pulse        (cand_error_pulse)
  );

  // ---------------------------------------------------------------------
  // FORWARD PATH
  // ---------------------------------------------------------------------

  rdo_fwd_transform #(
    .IN_WIDTH (9),
    .LANES    (SAMPLES_PER_CYCLE)
  ) u_fwd_ord (
    .clk            (clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test_enable),
    .in_valid    (res_valid),
    .in_first    (res_first),
    .in_last     (res_last),
    .in_sample   (res_ord),
    .in_tag      (res_tag),
    .out_valid   (fwd_ord_valid),
    .out_word    (fwd_ord_word),
    .out_half    (fwd_ord_half),
    .out_coef    (fwd_ord_coef),
    .out_last    (fwd_ord_last),
    .out_tag     (fwd_ord_tag)
  );

  rdo_fwd_transform #(
    .IN_WIDTH (10),
    .LANES    (SAMPLES_PER_CYCLE)
  ) u_fwd_bd (
    .clk            (clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test_enable),
    .in_valid    (res_valid),
    .in_first    (res_first),
    .in_last     (res_last),
    .in_sample   (res_bd),
    .in_tag      (res_tag),
    .out_valid   (fwd_bd_valid),
    .out_word    (fwd_bd_word),
    .out_half    (fwd_bd_half),
    .out_coef    (fwd_bd_coef),
    .out_last    (fwd_bd_last),
    .out_tag     (fwd_bd_tag)
  );

  // The quantizer names the form; only that store reads
  rdo_coef_store #(
    .LANES (SAMPLES_PER_CYCLE)
  ) u_coef_ord (
    .clk            (clk),
    .col_valid      (fwd_ord_valid),
    .col_word       (fwd_ord_word),
    .col_half       (fwd_ord_half),
    .col_coef       (fwd_ord_coef),
    .col_tag        (fwd_ord_tag),
    .ram0_a_write   (coef_ord_ram0_a_write),
    .ram0_a_address (coef_ord_ram0_a_address),
    .ram0_a_data    (coef_ord_ram0_a_data),
    .ram1_a_write   (coef_ord_ram1_a_write),
    .ram1_a_address (coef_ord_ram1_a_address),
    .ram1_a_data    (coef_ord_ram1_a_data),
    .read_enable    (coef_read_enable & ~coef_read_form),
    .read_region    (coef_read_region),
    .read_word      (coef_read_word),
    .ram0_b_read    (coef_ord_ram0_b_read),
    .ram0_b_address (coef_ord_ram0_b_address),
    .ram1_b_read    (coef_ord_ram1_b_read),
    .ram1_b_address (coef_ord_ram1_b_address),
    .ram0_b_data    (coef_ord_ram0_b_data),
    .ram1_b_data    (coef_ord_ram1_b_data),
    .read_data      (coef_ord_data)
  );

  rdo_coef_store #(
    .LANES (SAMPLES_PER_CYCLE)
  ) u_coef_bd (
    .clk            (clk),
    .col_valid      (fwd_bd_valid),
    .col_word       (fwd_bd_word),
    .col_half       (fwd_bd_half),
    .col_coef       (fwd_bd_coef),
    .col_tag        (fwd_bd_tag),
    .ram0_a_write   (coef_bd_ram0_a_write),
    .ram0_a_address (coef_bd_ram0_a_address),
    .ram0_a_data    (coef_bd_ram0_a_data),
    .ram1_a_write   (coef_bd_ram1_a_write),
    .ram1_a_address (coef_bd_ram1_a_address),
    .ram1_a_data    (coef_bd_ram1_a_data),
    .read_enable    (coef_read_enable & coef_read_form),
    .read_region    (coef_read_region),
    .read_word      (coef_read_word),
    .ram0_b_read    (coef_bd_ram0_b_read),
    .ram0_b_address (coef_bd_ram0_b_address),
    .ram1_b_read    (coef_bd_ram1_b_read),
    .ram1_b_address (coef_bd_ram1_b_address),
    .ram0_b_data    (coef_bd_ram0_b_data),
    .ram1_b_data    (coef_bd_ram1_b_data),
    .read_data      (coef_bd_data)
  );

  rdo_rd_estimate #(
    .LANES (SAMPLES_PER_CYCLE)
  ) u_rd_ord (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable (gate_test_enable),
    .col_valid  (fwd_ord_valid),
    .col_word   (fwd_ord_word),
    .col_half   (fwd_ord_half),
    .col_coef   (fwd_ord_coef),
    .col_last   (fwd_ord_last),
    .col_tag    (fwd_ord_tag),
    .bank0      (bank0),
    .bank1      (bank1),
    .cost_valid (cost_ord_valid),
    .cost       (cost_ord)
  );

  rdo_rd_estimate #(
    .LANES (SAMPLES_PER_CYCLE)
  ) u_rd_bd (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable (gate_test_enable),
    .col_valid  (fwd_bd_valid),
    .col_word   (fwd_bd_word),
    .col_half   (fwd_bd_half),
    .col_coef   (fwd_bd_coef),
    .col_last   (fwd_bd_last),
    .col_tag    (fwd_bd_tag),
    .bank0      (bank0),
    .bank1      (bank1),
    .cost_valid (cost_bd_valid),
    .cost       (cost_bd)
  );

  // ---------------------------------------------------------------------
  // DECISION
  // ---------------------------------------------------------------------

  // Both estimators have the same fixed latency behind identical transforms
  rdo_decision u_decision (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (gate_test_enable),
    .block_start_pulse    (block_start_pulse),
    .candidate_valid      (candidate_valid),
    .candidate            (candidate),
    .cost_valid           (cost_ord_valid & cost_bd_valid),
    .cost_ord             (cost_ord),
    .cost_bd              (cost_bd),
    .bank0                (bank0),
    .bank1                (bank1),
    .decision_room        (decision_room),
    .region_available     (region_available),
    .region_id            (region_id),
    .region_take          (region_take),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .win_valid            (win_valid),
    .win                  (win),
    .win_ready            (win_ready),
    .block_pulse          (block_pulse),
    .static_pulse         (static_pulse),
    .bd_win_pulse         (bd_win_pulse)
  );

  assign win_take = win_valid & win_ready;

  // ---------------------------------------------------------------------
  // WINNER PATH
  // ---------------------------------------------------------------------

  assign win_advance = level_room & rec_room;

  rdo_quant u_quant (
    .clk              (clk),
    .win_clk          (win_clk),
    .rst_n            (core_rst_n),
    .test_enable      (gate_test_enable),
    .win_advance      (win_advance),
    .win_valid        (win_valid),
    .win              (win),
    .win_ready        (win_ready),
    .level_empty      (level_empty),
    .bank0            (bank0),
    .bank1            (bank1),
    .coef_read_enable (coef_read_enable),
    .coef_read_form   (coef_read_form),
    .coef_read_region (coef_read_region),
    .coef_read_word   (coef_read_word),
    .coef_ord_data    (coef_ord_data),
    .coef_bd_data     (coef_bd_data),
    .q_valid          (q_valid),
    .q_word           (q_word),
    .q_level          (q_level),
    .q_first          (q_first),
    .q_last           (q_last),
    .q_win            (q_win)
  );

  rdo_level_out u_level_out (
    .clk            (clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test_enable),
    .win_advance (win_advance),
    .win_take    (win_take),
    .win         (win),
    .bank0       (bank0),
    .bank1       (bank1),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_last      (q_last),
    .level_room  (level_room),
    .level_empty (level_empty),
    .out_valid   (lvl_out_valid),
    .out_data    (lvl_out_data),
    .out_last    (lvl_out_last),
    .out_ready   (lvl_out_ready)
  );

  rdo_dequant u_dequant (
    .win_clk (win_clk),
    .rst_n   (core_rst_n),
    .test_enable (gate_test_enable),
    .bank0   (bank0),
    .bank1   (bank1),
    .q_valid (q_valid),
    .q_word  (q_word),
    .q_level (q_level),
    .q_first (q_first),
    .q_last  (q_last),
    .q_win   (q_win),
    .d_valid (d_valid),
    .d_word  (d_word),
    .d_coef  (d_coef),
    .d_first (d_first),
    .d_last  (d_last),
    .d_win   (d_win)
  );

  rdo_inv_transform u_inv_transform (
    .win_clk     (win_clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test_enable),
    .d_valid     (d_valid),
    .d_word      (d_word),
    .d_coef      (d_coef),
    .d_first     (d_first),
    .d_last      (d_last),
    .d_win       (d_win),
    .e_valid     (e_valid),
    .e_beat      (e_beat),
    .e_sample    (e_sample),
    .e_last      (e_last),
    .e_win       (e_win)
  );

  rdo_recon u_recon (
    .clk                  (clk),
    .win_clk              (win_clk),
    .rst_n                (core_rst_n),
    .test_enable          (gate_test_enable),
    .win_advance          (win_advance),
    .bank0                (bank0),
    .bank1                (bank1),
    .e_valid              (e_valid),
    .e_beat               (e_beat),
    .e_sample             (e_sample),
    .e_last               (e_last),
    .e_win                (e_win),
    .pred_read            (pred_read),
    .pred_form            (pred_form),
    .pred_address         (pred_read_address),
    .pred_ord_data        (pred_ord_read_data),
    .pred_bd_data         (pred_bd_read_data),
    .bg_read_pulse        (recon_bg_read),
    .bg_address           (recon_bg_address),
    .bg_data              (recon_bg_data),
    .rec_room             (rec_room),
    .out_valid            (rec_out_valid),
    .out_data             (rec_out_data),
    .out_last             (rec_out_last),
    .out_bg               (rec_out_bg),
    .out_ready            (rec_out_ready),
    .region_release_pulse (region_release_pulse),
    .region_release_id    (region_release_id),
    .slot_release_pulse   (slot_release_pulse),
    .slot_release_id      (slot_release_id),
    .block_done_pulse     (block_done_pulse),
    .block_done_bank      (block_done_bank)
  );

  // ---------------------------------------------------------------------
  // REGISTER FILE
  // ---------------------------------------------------------------------

  rdo_axil_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_reset_n),
    .ready_enable      (axil_ready_enable),
    .test_enable       (gate_test_enable),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .bank0             (bank0),
    .bank1             (bank1),
    .bank_valid        (bank_valid),
    .bank_ok           (bank_ok),
    .next_mb_bank      (next_mb_bank),
    .mb_start_pulse    (mb_start_pulse),
    .block_start_pulse (block_start_pulse),
    .block_start_bank  (block_start_bank),
    .block_done_pulse  (block_done_pulse),
    .block_done_bank   (block_done_bank),
    .block_pulse       (block_pulse),
    .candidate_pulse   (candidate_pulse),
    .static_pulse      (static_pulse),
    .bd_win_pulse      (bd_win_pulse),
    .src_error_pulse   (src_error_pulse),
    .cand_error_pulse  (cand_error_pulse)
  );

  // ---------------------------------------------------------------------
  // SRAMS
  // ---------------------------------------------------------------------

  rdo_sram_2p u_orig_ram (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (clk),
    .a_enable      (orig_write),
    .a_write       (1'b1),
    .a_address     (orig_write_address),
    .a_write_data  (orig_write_data),
    .a_read_data   (orig_a_unused),
    .b_enable      (orig_read),
    .b_write       (1'b0),
    .b_address     (orig_read_address),
    .b_write_data  (32'd0),
    .b_read_data   (orig_read_data)
  );

  // Background port A: a reconstruction read wins over a source write, and
  // the source buffer holds its beat while bg_port_busy is high.
  assign bg_port_busy = recon_bg_read;

  background_port_shared : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1) !(recon_bg_read && src_bg_write)
  );

  rdo_sram_2p u_bg_ram (
    .clk           (clk),
    .a_capture_clk (win_clk),
    .b_capture_clk (clk),
    .a_enable      (recon_bg_read | src_bg_write),
    .a_write       (~recon_bg_read),
    .a_address     (recon_bg_read ? recon_bg_address : src_bg_address),
    .a_write_data  (src_bg_data),
    .a_read_data   (recon_bg_data),
    .b_enable      (bg_eval_read),
    .b_write       (1'b0),
    .b_address     (bg_eval_address),
    .b_write_data  (32'd0),
    .b_read_data   (bg_eval_data)
  );

  rdo_sram_2p u_coef_ord_ram0 (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (coef_ord_ram0_a_write),
    .a_write       (1'b1),
    .a_address     (coef_ord_ram0_a_address),
    .a_write_data  (coef_ord_ram0_a_data),
    .a_read_data   (coef_ord_ram0_a_unused),
    .b_enable      (coef_ord_ram0_b_read),
    .b_write       (1'b0),
    .b_address     (coef_ord_ram0_b_address),
    .b_write_data  (32'd0),
    .b_read_data   (coef_ord_ram0_b_data)
  );

  rdo_sram_2p u_coef_ord_ram1 (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (coef_ord_ram1_a_write),
    .a_write       (1'b1),
    .a_address     (coef_ord_ram1_a_address),
    .a_write_data  (coef_ord_ram1_a_data),
    .a_read_data   (coef_ord_ram1_a_unused),
    .b_enable      (coef_ord_ram1_b_read),
    .b_write       (1'b0),
    .b_address     (coef_ord_ram1_b_address),
    .b_write_data  (32'd0),
    .b_read_data   (coef_ord_ram1_b_data)
  );

  rdo_sram_2p u_coef_bd_ram0 (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (coef_bd_ram0_a_write),
    .a_write       (1'b1),
    .a_address     (coef_bd_ram0_a_address),
    .a_write_data  (coef_bd_ram0_a_data),
    .a_read_data   (coef_bd_ram0_a_unused),
    .b_enable      (coef_bd_ram0_b_read),
    .b_write       (1'b0),
    .b_address     (coef_bd_ram0_b_address),
    .b_write_data  (32'd0),
    .b_read_data   (coef_bd_ram0_b_data)
  );

  rdo_sram_2p u_coef_bd_ram1 (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (coef_bd_ram1_a_write),
    .a_write       (1'b1),
    .a_address     (coef_bd_ram1_a_address),
    .a_write_data  (coef_bd_ram1_a_data),
    .a_read_data   (coef_bd_ram1_a_unused),
    .b_enable      (coef_bd_ram1_b_read),
    .b_write       (1'b0),
    .b_address     (coef_bd_ram1_b_address),
    .b_write_data  (32'd0),
    .b_read_data   (coef_bd_ram1_b_data)
  );

  rdo_sram_2p u_pred_ord_ram (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (pred_write),
    .a_write       (1'b1),
    .a_address     (pred_write_address),
    .a_write_data  (pred_ord_write_data),
    .a_read_data   (pred_ord_a_unused),
    .b_enable      (pred_read & ~pred_form),
    .b_write       (1'b0),
    .b_address     (pred_read_address),
    .b_write_data  (32'd0),
    .b_read_data   (pred_ord_read_data)
  );

  rdo_sram_2p u_pred_bd_ram (
    .clk           (clk),
    .a_capture_clk (clk),
    .b_capture_clk (win_clk),
    .a_enable      (pred_write),
    .a_write       (1'b1),
    .a_address     (pred_write_address),
    .a_write_data  (pred_bd_write_data),
    .a_read_data   (pred_bd_a_unused),
    .b_enable      (pred_read & pred_form),
    .b_write       (1'b0),
    .b_address     (pred_read_address),
    .b_write_data  (32'd0),
    .b_read_data   (pred_bd_read_data)
  );

endmodule
