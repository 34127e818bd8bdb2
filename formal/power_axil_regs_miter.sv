// Register file with its event increments gated beside release 1.2's, on the same inputs.
module power_axil_regs_miter
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_enable,
  input  logic        axil_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        mb_start_pulse,
  input  logic        block_start_pulse,
  input  logic        block_start_bank,
  input  logic        block_done_pulse,
  input  logic        block_done_bank,
  input  logic        block_pulse,
  input  logic        candidate_pulse,
  input  logic        static_pulse,
  input  logic        bd_win_pulse,
  input  logic        src_error_pulse,
  input  logic        cand_error_pulse
);

  // AXI CLOCK
  // Its rising edges fall on rising edges of clk. Any pattern of them is
  // allowed here, the divided clock's included.
  logic axil_clk;

  rdo_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_enable),
    .test_enable (1'b0),
    .gated_clk   (axil_clk)
  );

  logic        gated_s_axil_awready;
  logic        gated_s_axil_wready;
  logic [1:0]  gated_s_axil_bresp;
  logic        gated_s_axil_bvalid;
  logic        gated_s_axil_arready;
  logic [31:0] gated_s_axil_rdata;
  logic [1:0]  gated_s_axil_rresp;
  logic        gated_s_axil_rvalid;
  settings_t   gated_bank0;
  settings_t   gated_bank1;
  logic        gated_bank_valid;
  logic        gated_bank_ok;
  logic        gated_next_mb_bank;
  logic        release_s_axil_awready;
  logic        release_s_axil_wready;
  logic [1:0]  release_s_axil_bresp;
  logic        release_s_axil_bvalid;
  logic        release_s_axil_arready;
  logic [31:0] release_s_axil_rdata;
  logic [1:0]  release_s_axil_rresp;
  logic        release_s_axil_rvalid;
  settings_t   release_bank0;
  settings_t   release_bank1;
  logic        release_bank_valid;
  logic        release_bank_ok;
  logic        release_next_mb_bank;

  rdo_axil_regs gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .ready_enable      (axil_rst_n),
    .test_enable       (1'b0),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_rready     (s_axil_rready),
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
    .cand_error_pulse  (cand_error_pulse),
    .s_axil_awready    (gated_s_axil_awready),
    .s_axil_wready     (gated_s_axil_wready),
    .s_axil_bresp      (gated_s_axil_bresp),
    .s_axil_bvalid     (gated_s_axil_bvalid),
    .s_axil_arready    (gated_s_axil_arready),
    .s_axil_rdata      (gated_s_axil_rdata),
    .s_axil_rresp      (gated_s_axil_rresp),
    .s_axil_rvalid     (gated_s_axil_rvalid),
    .bank0             (gated_bank0),
    .bank1             (gated_bank1),
    .bank_valid        (gated_bank_valid),
    .bank_ok           (gated_bank_ok),
    .next_mb_bank      (gated_next_mb_bank)
  );

  rdo_axil_regs_release12 release12 (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .ready_enable      (axil_rst_n),
    .test_enable       (1'b0),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_rready     (s_axil_rready),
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
    .cand_error_pulse  (cand_error_pulse),
    .s_axil_awready    (release_s_axil_awready),
    .s_axil_wready     (release_s_axil_wready),
    .s_axil_bresp      (release_s_axil_bresp),
    .s_axil_bvalid     (release_s_axil_bvalid),
    .s_axil_arready    (release_s_axil_arready),
    .s_axil_rdata      (release_s_axil_rdata),
    .s_axil_rresp      (release_s_axil_rresp),
    .s_axil_rvalid     (release_s_axil_rvalid),
    .bank0             (release_bank0),
    .bank1             (release_bank1),
    .bank_valid        (release_bank_valid),
    .bank_ok           (release_bank_ok),
    .next_mb_bank      (release_next_mb_bank)
  );

  // SAME START STATE
  // Both copies start from one free state, as a single chip would.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (gated.awready_q == release12.awready_q);
      assume (gated.wready_q == release12.wready_q);
      assume (gated.s_axil_bvalid == release12.s_axil_bvalid);
      assume (gated.s_axil_bresp == release12.s_axil_bresp);
      assume (gated.axil_settings == release12.axil_settings);
      assume (gated.ack_seen == release12.ack_seen);
      assume (gated.apply == release12.apply);
      assume (gated.core_reset_seen == release12.core_reset_seen);
      assume (gated.axil_toggle == release12.axil_toggle);
      assume (gated.arready_q == release12.arready_q);
      assume (gated.s_axil_rvalid == release12.s_axil_rvalid);
      assume (gated.s_axil_rresp == release12.s_axil_rresp);
      assume (gated.s_axil_rdata == release12.s_axil_rdata);
      assume (gated.toggle_sample == release12.toggle_sample);
      assume (gated.toggle_sample_last == release12.toggle_sample_last);
      assume (gated.edge_expected == release12.edge_expected);
      assume (gated.event_held == release12.event_held);
      assume (gated.event_increment[0] == release12.event_increment[0]);
      assume (gated.event_increment[1] == release12.event_increment[1]);
      assume (gated.event_increment[2] == release12.event_increment[2]);
      assume (gated.event_increment[3] == release12.event_increment[3]);
      assume (gated.event_increment[4] == release12.event_increment[4]);
      assume (gated.event_increment[5] == release12.event_increment[5]);
      assume (gated.blocks_in_flight[0] == release12.blocks_in_flight[0]);
      assume (gated.blocks_in_flight[1] == release12.blocks_in_flight[1]);
      assume (gated.bank_valid == release12.bank_valid);
      assume (gated.current_bank == release12.current_bank);
      assume (gated.core_ack_toggle == release12.core_ack_toggle);
      assume (gated.bank0 == release12.bank0);
      assume (gated.bank1 == release12.bank1);
      assume (gated.counters[0] == release12.counters[0]);
      assume (gated.counters[1] == release12.counters[1]);
      assume (gated.counters[2] == release12.counters[2]);
      assume (gated.counters[3] == release12.counters[3]);
      assume (gated.counters[4] == release12.counters[4]);
      assume (gated.counters[5] == release12.counters[5]);
    end
  end

  // EQUAL OUTPUTS AND STATE
  // Every output is compared in every cycle. The registers are compared too,
  // which makes the property inductive.
  always_comb begin
    outputs_equal : assert (gated_s_axil_awready == release_s_axil_awready
                            && gated_s_axil_wready == release_s_axil_wready
                            && gated_s_axil_bresp == release_s_axil_bresp
                            && gated_s_axil_bvalid == release_s_axil_bvalid
                            && gated_s_axil_arready == release_s_axil_arready
                            && gated_s_axil_rdata == release_s_axil_rdata
                            && gated_s_axil_rresp == release_s_axil_rresp
                            && gated_s_axil_rvalid == release_s_axil_rvalid
                            && gated_bank0 == release_bank0
                            && gated_bank1 == release_bank1
                            && gated_bank_valid == release_bank_valid
                            && gated_bank_ok == release_bank_ok
                            && gated_next_mb_bank == release_next_mb_bank);
    state_equal : assert (gated.awready_q == release12.awready_q
                           && gated.wready_q == release12.wready_q
                           && gated.s_axil_bvalid == release12.s_axil_bvalid
                           && gated.s_axil_bresp == release12.s_axil_bresp
                           && gated.axil_settings == release12.axil_settings
                           && gated.ack_seen == release12.ack_seen
                           && gated.apply == release12.apply
                           && gated.core_reset_seen == release12.core_reset_seen
                           && gated.axil_toggle == release12.axil_toggle
                           && gated.arready_q == release12.arready_q
                           && gated.s_axil_rvalid == release12.s_axil_rvalid
                           && gated.s_axil_rresp == release12.s_axil_rresp
                           && gated.s_axil_rdata == release12.s_axil_rdata
                           && gated.toggle_sample == release12.toggle_sample
                           && gated.toggle_sample_last == release12.toggle_sample_last
                           && gated.edge_expected == release12.edge_expected
                           && gated.event_held == release12.event_held
                           && gated.event_increment[0] == release12.event_increment[0]
                           && gated.event_increment[1] == release12.event_increment[1]
                           && gated.event_increment[2] == release12.event_increment[2]
                           && gated.event_increment[3] == release12.event_increment[3]
                           && gated.event_increment[4] == release12.event_increment[4]
                           && gated.event_increment[5] == release12.event_increment[5]
                           && gated.blocks_in_flight[0] == release12.blocks_in_flight[0]
                           && gated.blocks_in_flight[1] == release12.blocks_in_flight[1]
                           && gated.bank_valid == release12.bank_valid
                           && gated.current_bank == release12.current_bank
                           && gated.core_ack_toggle == release12.core_ack_toggle
                           && gated.bank0 == release12.bank0
                           && gated.bank1 == release12.bank1
                           && gated.counters[0] == release12.counters[0]
                           && gated.counters[1] == release12.counters[1]
                           && gated.counters[2] == release12.counters[2]
                           && gated.counters[3] == release12.counters[3]
                           && gated.counters[4] == release12.counters[4]
                           && gated.counters[5] == release12.counters[5]);
  end

endmodule
