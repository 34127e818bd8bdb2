// Formal top for the settings bank condition at a macroblock start.
module bank_ok_formal (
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
  cappadocia_rdo dut (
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

  always_ff @(posedge clk) begin
    if (!dut.core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // MACROBLOCK START HELD ONLY BY THE BANK TERM
  // Every other condition of the intake's in_ready holds for a macroblock
  // start. The term ~(apply_pending & other_busy) of bank_ok then decides
  // in_ready, so it must be 1 for the design to equal its mutant.
  logic start_open;

  assign start_open = dut.u_cand_intake.bank_valid
                    & ~dut.u_cand_intake.drop
                    & dut.u_cand_intake.starts_mb
                    & dut.u_cand_intake.source_present
                    & dut.u_cand_intake.region_available
                    & dut.u_cand_intake.decision_room;

  always @(posedge clk) begin
    if (reset_seen) begin
      bank_term_inert : assert (!(start_open && dut.u_regs.apply_pending && dut.u_regs.other_busy));
    end
  end

endmodule
