`timescale 1ns/1ps

module cappadocia_rdo_lockstep_tb #(
  parameter int SAMPLES_PER_CYCLE = 2
);

  // SHARED INPUTS
  logic        clk;
  logic        axil_clk;
  logic        rst_n;
  logic        axil_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        src_valid;
  logic [63:0] src_data;
  logic        src_last;
  logic        cand_valid;
  logic [71:0] cand_data;
  logic        rec_ready;
  logic        lvl_ready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        sample_strobe;
  logic        finished;

  // OUTPUTS OF EACH DESIGN
  `define LOCKSTEP_OUTPUTS(prefix) \
    logic [7:0]  prefix``_scan_out; \
    logic        prefix``_src_ready; \
    logic        prefix``_cand_ready; \
    logic        prefix``_rec_valid; \
    logic [31:0] prefix``_rec_data; \
    logic        prefix``_rec_last; \
    logic        prefix``_rec_bg; \
    logic        prefix``_lvl_valid; \
    logic [31:0] prefix``_lvl_data; \
    logic        prefix``_lvl_last; \
    logic        prefix``_s_axil_awready; \
    logic        prefix``_s_axil_wready; \
    logic [1:0]  prefix``_s_axil_bresp; \
    logic        prefix``_s_axil_bvalid; \
    logic        prefix``_s_axil_arready; \
    logic [31:0] prefix``_s_axil_rdata; \
    logic [1:0]  prefix``_s_axil_rresp; \
    logic        prefix``_s_axil_rvalid;

  `LOCKSTEP_OUTPUTS(release)
  `LOCKSTEP_OUTPUTS(current)

  `define LOCKSTEP_CONNECT(prefix) \
    .clk            (clk), \
    .axil_clk       (axil_clk), \
    .rst_n          (rst_n), \
    .axil_rst_n     (axil_rst_n), \
    .test_mode      (test_mode), \
    .scan_en        (scan_en), \
    .scan_in        (scan_in), \
    .scan_out       (prefix``_scan_out), \
    .src_valid      (src_valid), \
    .src_ready      (prefix``_src_ready), \
    .src_data       (src_data), \
    .src_last       (src_last), \
    .cand_valid     (cand_valid), \
    .cand_ready     (prefix``_cand_ready), \
    .cand_data      (cand_data), \
    .rec_valid      (prefix``_rec_valid), \
    .rec_ready      (rec_ready), \
    .rec_data       (prefix``_rec_data), \
    .rec_last       (prefix``_rec_last), \
    .rec_bg         (prefix``_rec_bg), \
    .lvl_valid      (prefix``_lvl_valid), \
    .lvl_ready      (lvl_ready), \
    .lvl_data       (prefix``_lvl_data), \
    .lvl_last       (prefix``_lvl_last), \
    .s_axil_awaddr  (s_axil_awaddr), \
    .s_axil_awvalid (s_axil_awvalid), \
    .s_axil_awready (prefix``_s_axil_awready), \
    .s_axil_wdata   (s_axil_wdata), \
    .s_axil_wstrb   (s_axil_wstrb), \
    .s_axil_wvalid  (s_axil_wvalid), \
    .s_axil_wready  (prefix``_s_axil_wready), \
    .s_axil_bresp   (prefix``_s_axil_bresp), \
    .s_axil_bvalid  (prefix``_s_axil_bvalid), \
    .s_axil_bready  (s_axil_bready), \
    .s_axil_araddr  (s_axil_araddr), \
    .s_axil_arvalid (s_axil_arvalid), \
    .s_axil_arready (prefix``_s_axil_arready), \
    .s_axil_rdata   (prefix``_s_axil_rdata), \
    .s_axil_rresp   (prefix``_s_axil_rresp), \
    .s_axil_rvalid  (prefix``_s_axil_rvalid), \
    .s_axil_rready  (s_axil_rready)

  // RELEASE 1.2 AND CURRENT RTL
  r12_cappadocia_rdo #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_release (
    `LOCKSTEP_CONNECT(release)
  );

  cappadocia_rdo #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_current (
    `LOCKSTEP_CONNECT(current)
  );

  // STIMULUS
  // The stimulus sees the current design's outputs, which equal release
  // 1.2's in every cycle that passes the comparison.
  lockstep_stimulus #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_stimulus (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .src_valid      (src_valid),
    .src_ready      (current_src_ready),
    .src_data       (src_data),
    .src_last       (src_last),
    .cand_valid     (cand_valid),
    .cand_ready     (current_cand_ready),
    .cand_data      (cand_data),
    .rec_valid      (current_rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (current_rec_last),
    .lvl_valid      (current_lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_last       (current_lvl_last),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (current_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (current_s_axil_wready),
    .s_axil_bresp   (current_s_axil_bresp),
    .s_axil_bvalid  (current_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (current_s_axil_arready),
    .s_axil_rresp   (current_s_axil_rresp),
    .s_axil_rvalid  (current_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .sample_strobe  (sample_strobe),
    .finished       (finished)
  );

  // COMPARISON
  int compared;
  int differences;
  int min_blocks;
  int background_beats;
  int level_beats_nonzero;
  int level_position;           // header 0, level beats 1 to 32, trailer 33

  `define LOCKSTEP_COMPARE(port) \
    if (release_``port !== current_``port) begin \
      $display("LOCKSTEP FAIL cycle %0d port %s release_1.2 'h%h current 'h%h (at %0.1f ns)", \
               compared, `"port`", release_``port, current_``port, $realtime); \
      differences++; \
    end

  initial begin
    compared = 0;
    differences = 0;
    background_beats = 0;
    level_beats_nonzero = 0;
    level_position = 0;
    if (!$value$plusargs("min_blocks=%d", min_blocks)) min_blocks = 1;
  end

  always @(posedge sample_strobe) begin
    `LOCKSTEP_COMPARE(scan_out)
    `LOCKSTEP_COMPARE(src_ready)
    `LOCKSTEP_COMPARE(cand_ready)
    `LOCKSTEP_COMPARE(rec_valid)
    `LOCKSTEP_COMPARE(rec_data)
    `LOCKSTEP_COMPARE(rec_last)
    `LOCKSTEP_COMPARE(rec_bg)
    `LOCKSTEP_COMPARE(lvl_valid)
    `LOCKSTEP_COMPARE(lvl_data)
    `LOCKSTEP_COMPARE(lvl_last)
    `LOCKSTEP_COMPARE(s_axil_awready)
    `LOCKSTEP_COMPARE(s_axil_wready)
    `LOCKSTEP_COMPARE(s_axil_bresp)
    `LOCKSTEP_COMPARE(s_axil_bvalid)
    `LOCKSTEP_COMPARE(s_axil_arready)
    `LOCKSTEP_COMPARE(s_axil_rdata)
    `LOCKSTEP_COMPARE(s_axil_rresp)
    `LOCKSTEP_COMPARE(s_axil_rvalid)
    if (differences > 0) begin
      report();
      $display("LOCKSTEP FAIL %0d port(s) differ in cycle %0d", differences, compared);
      $fatal(1);
    end
    compared++;
    if (current_rec_valid && rec_ready && current_rec_bg) background_beats++;
    if (current_lvl_valid && lvl_ready) begin
      if (level_position > 0 && !current_lvl_last && current_lvl_data != 0) level_beats_nonzero++;
      level_position = current_lvl_last ? 0 : level_position + 1;
    end
    if (!rst_n) level_position = 0;
  end

  // REPORT
  task automatic report();
    $display("lockstep run %s seed %0d SAMPLES_PER_CYCLE=%0d test_mode %0d scan_en %0d",
             u_stimulus.scenario, u_stimulus.seed, SAMPLES_PER_CYCLE, test_mode, scan_en);
    $display("lockstep cycles compared %0d of %0d", compared, u_stimulus.cycles);
    $display("lockstep blocks completed %0d (rec_last beats), level trailers %0d",
             u_stimulus.rec_blocks, u_stimulus.lvl_blocks);
    $display("lockstep beats: source %0d, candidate %0d, reconstruction %0d, level %0d",
             u_stimulus.src_beats, u_stimulus.cand_beats, u_stimulus.rec_beats, u_stimulus.lvl_beats);
    $display("lockstep background update beats %0d, level beats with a level other than zero %0d",
             background_beats, level_beats_nonzero);
    $display("lockstep resets applied %0d: rst_n alone %0d, axil_rst_n alone %0d, both %0d (first one included)",
             u_stimulus.core_resets + u_stimulus.axil_resets + u_stimulus.both_resets,
             u_stimulus.core_resets, u_stimulus.axil_resets, u_stimulus.both_resets);
    $display("lockstep resets at the minimum length %0d, asserted with axil_clk high %0d and low %0d",
             u_stimulus.resets_at_minimum, u_stimulus.resets_axil_high, u_stimulus.resets_axil_low);
    $display("lockstep registers read with OKAY %0d of 13, written with OKAY %0d of 13",
             $countones(u_stimulus.registers_read), $countones(u_stimulus.registers_written));
    $display("lockstep AXI accesses %0d: writes %0d, reads %0d, SLVERR responses %0d",
             u_stimulus.axil_writes + u_stimulus.axil_reads, u_stimulus.axil_writes, u_stimulus.axil_reads,
             u_stimulus.axil_errors);
    $display("lockstep first source beat %0d to %0d cycles after rst_n rises", u_stimulus.first_src_min,
             u_stimulus.first_src_max);
    $display("lockstep first AXI address %0d to %0d cycles after axil_rst_n rises", u_stimulus.first_axil_min,
             u_stimulus.first_axil_max);
    $display("lockstep protocol errors injected %0d", u_stimulus.injected_errors);
  endtask

  // A run passes only when it has reached its end, compared every cycle and
  // seen blocks complete.
  always @(posedge finished) begin
    report();
    if (compared == 0 || compared != u_stimulus.cycles) begin
      $display("LOCKSTEP FAIL compared %0d cycles of %0d", compared, u_stimulus.cycles);
      $fatal(1);
    end
    if (u_stimulus.rec_blocks < min_blocks || u_stimulus.lvl_blocks < min_blocks) begin
      $display("LOCKSTEP FAIL %0d blocks completed, fewer than %0d", u_stimulus.rec_blocks, min_blocks);
      $fatal(1);
    end
    $display("LOCKSTEP PASS %s seed %0d SAMPLES_PER_CYCLE=%0d: %0d cycles compared, %0d blocks",
             u_stimulus.scenario, u_stimulus.seed, SAMPLES_PER_CYCLE, compared, u_stimulus.rec_blocks);
    $finish;
  end

endmodule
