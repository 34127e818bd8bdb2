`timescale 1ns/1ps

module cappadocia_rdo_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;          // scan shift clock, ns
  localparam int MARGIN = 96;             // pattern bits checked after each chain's length
  localparam int MAX_REPORTS = 4;         // per chain

  // CHAIN DESCRIPTION
  // One line per chain: its number and its length in flops.
  int length [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain description given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read the chain description %s", path);
    foreach (seen[c]) seen[c] = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) $fatal(1, "bad chain description line: %0d %0d", chain, flops);
      length[chain] = flops;
      seen[chain]++;
    end
    $fclose(file);
    longest = 0;
    foreach (seen[c]) begin
      if (seen[c] != 1) $fatal(1, "chain %0d is described %0d times in %s", c, seen[c], path);
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // CLOCKS
  // In shift mode both clock ports carry the same waveform.
  logic clk = 0;

  always begin
    #(PERIOD / 2.0);
    clk = 1;
    #(PERIOD / 2.0);
    clk = 0;
  end

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cappadocia_rdo dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .src_valid      (1'b0),
    .src_ready      (),
    .src_data       (64'd0),
    .src_last       (1'b0),
    .cand_valid     (1'b0),
    .cand_ready     (),
    .cand_data      (72'd0),
    .rec_valid      (),
    .rec_ready      (1'b1),
    .rec_data       (),
    .rec_last       (),
    .rec_bg         (),
    .lvl_valid      (),
    .lvl_ready      (1'b1),
    .lvl_data       (),
    .lvl_last       (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1)
  );

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so a chain that is short,
  // long, stuck or crossed with another one cannot repeat it by chance.
  bit pattern [CHAINS][$];

  function automatic void make_patterns(int bits);
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1234_5678 + 32'(c) * 32'h9E37_79B9;
      for (int k = 0; k < bits; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c].push_back(state[7]);
      end
    end
  endfunction

  // SHIFT
  // The flops start unknown, so scan_out of a chain of length L must read X
  // until L edges have passed and then repeat the pattern bit by bit.
  int errors [CHAINS];
  int first_known [CHAINS];

  task automatic report(int c, string message);
    errors[c]++;
    if (errors[c] <= MAX_REPORTS) $error("chain %0d (length %0d): %s", c, length[c], message);
  endtask

  int edges = 0;

  always @(posedge clk) edges++;

  initial begin
    int total;
    read_chains();
    total = longest + MARGIN;
    make_patterns(total);
    foreach (errors[c]) begin
      errors[c] = 0;
      first_known[c] = -1;
    end

    // Bit k of a pattern enters at rising edge k + 1, and scan_out is read
    // before each rising edge.
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];
    while (edges < total) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic value;
        value = scan_out[c];
        if (first_known[c] < 0 && !$isunknown(value)) first_known[c] = edges;
        if (edges >= length[c] && edges < length[c] + MARGIN) begin
          if ($isunknown(value))
            report(c, $sformatf("scan_out is %b after %0d shift edges", value, edges));
          else if (value !== pattern[c][edges - length[c]])
            report(c, $sformatf("scan_out is %b after %0d shift edges, bit %0d of the pattern is %b", value, edges,
                                edges - length[c], pattern[c][edges - length[c]]));
        end
      end
      if (edges < total) begin
        for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][edges];
      end
    end

    foreach (errors[c]) begin
      if (first_known[c] < 0)
        report(c, "scan_out never known");
      else if (first_known[c] != length[c])
        report(c, $sformatf("scan_out first known after %0d shift edges", first_known[c]));
      $display("scan: chain %0d length %0d, first known after %0d edges, %0d errors", c, length[c], first_known[c],
               errors[c]);
    end
    if (errors.sum() == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
