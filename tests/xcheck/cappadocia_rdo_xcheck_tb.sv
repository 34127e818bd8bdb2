`timescale 1ns/1ps

module cappadocia_rdo_xcheck_tb;

  localparam real PERIOD = 7.0;           // core clock, ns
  localparam int CORE_RESET_CYCLES = 4;   // minimum rst_n length, clk cycles
  localparam int AXIL_RESET_CYCLES = 4;   // minimum axil_rst_n length, axil_clk cycles
  localparam int FREE_CYCLES = 6;         // clocks run on the unknown state first
  localparam int CHECK_CYCLES = 600;
  localparam int MAX_REPORTS = 20;

  // CLOCKS
  // The AXI clock is the core clock divided by two, with coinciding rising edges.
  logic clk = 0;
  logic axil_clk = 0;

  always begin
    #(PERIOD / 2.0);
    clk = 1;
    axil_clk = !axil_clk;
    #(PERIOD / 2.0);
    clk = 0;
  end

  // DUT
  logic        rst_n = 1;
  logic        axil_rst_n = 1;
  logic        src_ready;
  logic        cand_ready;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        rec_bg;
  logic        lvl_valid;
  logic [31:0] lvl_data;
  logic        lvl_last;
  logic [7:0]  scan_out;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // Every input other than the clocks and resets is idle from time zero.
  cappadocia_rdo dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       (64'd0),
    .src_last       (1'b0),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .cand_data      (72'd0),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_bg         (rec_bg),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (1'b1),
    .lvl_data       (lvl_data),
    .lvl_last       (lvl_last),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
  );

  // CHECKS
  // Each domain's control outputs are judged at every falling clk edge from
  // the release of its own reset pin on.
  bit core_released = 0;
  bit axil_released = 0;
  int core_checked = 0;
  int axil_checked = 0;
  int unknown_count = 0;

  function automatic void judge(string name, logic [1:0] value, int width = 1);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTS)
        $error("%s is %s at %0t, after the reset was released", name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $time);
    end
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      judge("src_ready", src_ready);
      judge("cand_ready", cand_ready);
      judge("rec_valid", rec_valid);
      judge("rec_last", rec_last);
      judge("rec_bg", rec_bg);
      judge("lvl_valid", lvl_valid);
      judge("lvl_last", lvl_last);
      core_checked++;
    end
    if (axil_released) begin
      judge("s_axil_awready", s_axil_awready);
      judge("s_axil_wready", s_axil_wready);
      judge("s_axil_bvalid", s_axil_bvalid);
      judge("s_axil_bresp", s_axil_bresp, 2);
      judge("s_axil_arready", s_axil_arready);
      judge("s_axil_rvalid", s_axil_rvalid);
      judge("s_axil_rresp", s_axil_rresp, 2);
      axil_checked++;
    end
  end

  // RESETS
  // Both pins fall together, a third of a core cycle after a rising edge of
  // both clocks, and each rises after its own minimum length.
  // The design's assertions are held off until its reset has acted, because
  // before that they see the unknown start state.
  initial begin
    $assertoff(0, dut);
    repeat (FREE_CYCLES) @(posedge clk);
    while (!axil_clk) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 0;
    axil_rst_n = 0;
    fork
      begin
        #(PERIOD * CORE_RESET_CYCLES);
        rst_n = 1;
        core_released = 1;
        $asserton(0, dut);
      end
      begin
        #(2.0 * PERIOD * AXIL_RESET_CYCLES);
        axil_rst_n = 1;
        axil_released = 1;
      end
    join

    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("xcheck: %0d core and %0d AXI cycles checked, %0d unknown values", core_checked, axil_checked,
             unknown_count);
    if (unknown_count == 0 && core_checked >= CHECK_CYCLES && axil_checked >= CHECK_CYCLES - 2 * AXIL_RESET_CYCLES)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
