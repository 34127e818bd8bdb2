`timescale 1ns/1ps

module cappadocia_rdo_capture_tb;
  import capture_design::*;

  localparam real PERIOD = 40.0;          // tester clock, ns
  localparam int FAULTS = 2 * GATES;      // GATE stuck at 0 and at 1 on every clock gate
  localparam int INPUT_BITS = 214;        // data and handshake inputs, driven by the pattern

  // CLOCKS AND TEST CONTROLS
  // Both clock ports carry the one tester waveform, as in shift. The capture has
  // scan_en low and test_mode high, and both resets stay inactive.
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;

  // DUT
  logic [INPUT_BITS-1:0] inputs = '0;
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
  logic [7:0]  scan_in;

  assign {src_valid, src_data, src_last, cand_valid, cand_data, rec_ready, lvl_ready, s_axil_awaddr, s_axil_awvalid,
          s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_rready,
          scan_in} = inputs;

  cappadocia_rdo dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (),
    .src_valid      (src_valid),
    .src_ready      (),
    .src_data       (src_data),
    .src_last       (src_last),
    .cand_valid     (cand_valid),
    .cand_ready     (),
    .cand_data      (cand_data),
    .rec_valid      (),
    .rec_ready      (rec_ready),
    .rec_data       (),
    .rec_last       (),
    .rec_bg         (),
    .lvl_valid      (),
    .lvl_ready      (lvl_ready),
    .lvl_data       (),
    .lvl_last       (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready)
  );

  // PATTERNS
  // Random patterns come first. Targeted patterns follow from a file, one a line,
  // each as two binary words: the flop values from the highest flop number down,
  // and the input values in the order of the assignment above.
  int random_patterns;
  int targeted_patterns;
  int patterns;
  logic [FLOPS-1:0] pattern_state [$];
  logic [INPUT_BITS-1:0] pattern_inputs [$];
  logic [FLOPS-1:0] fault_free [];

  function automatic void make_patterns(int seed);
    int unused;
    unused = $urandom(seed);
    for (int p = 0; p < random_patterns; p++) begin
      logic [FLOPS-1:0] state;
      logic [INPUT_BITS-1:0] values;
      for (int i = 0; i < FLOPS; i++) state[i] = 1'($urandom);
      for (int i = 0; i < INPUT_BITS; i++) values[i] = 1'($urandom);
      pattern_state.push_back(state);
      pattern_inputs.push_back(values);
    end
  endfunction

  function automatic void read_patterns(string path);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open targeted patterns %s", path);
    while ($fgets(line, file)) begin
      string state_text;
      string input_text;
      logic [FLOPS-1:0] state;
      logic [INPUT_BITS-1:0] values;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%s %s", state_text, input_text) != 2 || state_text.len() != FLOPS ||
          input_text.len() != INPUT_BITS)
        $fatal(1, "targeted pattern %0d in %s does not hold %0d flop and %0d input values", targeted_patterns + 1, path,
               FLOPS, INPUT_BITS);
      if ($sscanf(state_text, "%b", state) != 1 || $sscanf(input_text, "%b", values) != 1 || $isunknown(state) ||
          $isunknown(values))
        $fatal(1, "targeted pattern %0d in %s is not binary", targeted_patterns + 1, path);
      pattern_state.push_back(state);
      pattern_inputs.push_back(values);
      targeted_patterns++;
    end
    $fclose(file);
  endfunction

  // CAPTURE
  // The chains are loaded and unloaded by deposit into the flops and readout of
  // them, because the scan shift simulation covers the chains themselves.
  task automatic capture(int p, output logic [FLOPS-1:0] result);
    capture_state::load_state = pattern_state[p];
    inputs = pattern_inputs[p];
    -> capture_state::load;
    #(PERIOD / 2.0);
    capture_state::clock_window = 1'b1;
    clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    -> capture_state::unload;
    #1;
    capture_state::clock_window = 1'b0;
    result = capture_state::unload_state;
  endtask

  // FAULT LOOP
  // A run may take one slice of the faults (those whose number modulo the slice
  // count is its slice), so that slices can run side by side.
  string fault_names [FAULTS];
  bit observed [FAULTS];
  int observed_by [FAULTS];

  initial begin
    int seed;
    int slice;
    int slices;
    int most_unknown;
    logic [FLOPS-1:0] result;
    string targets;
    if (!$value$plusargs("patterns=%d", random_patterns) || random_patterns < 1)
      $fatal(1, "no pattern count given (+patterns=N)");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slices=%d", slices)) slices = 1;
    if (!$value$plusargs("slice=%d", slice)) slice = 0;
    if (slices < 1 || slice < 0 || slice >= slices) $fatal(1, "bad slice %0d of %0d", slice, slices);
    make_patterns(seed);
    targeted_patterns = 0;
    if ($value$plusargs("targets=%s", targets)) read_patterns(targets);
    patterns = pattern_state.size();
    fault_free = new[patterns];
    foreach (fault_names[f]) begin
      fault_names[f] = $sformatf("%s/GATE stuck-at-%0d", GATE_NAMES[f / 2], f % 2);
      observed[f] = 1'b0;
      observed_by[f] = -1;
    end
    #(PERIOD / 4.0);

    most_unknown = 0;
    for (int p = 0; p < patterns; p++) begin
      int unknown;
      capture_state::fault_gate = -1;
      capture(p, fault_free[p]);
      unknown = 0;
      for (int i = 0; i < FLOPS; i++) unknown += $isunknown(fault_free[p][i]);
      if (unknown > most_unknown) most_unknown = unknown;
      for (int f = slice; f < FAULTS; f += slices) begin
        if (observed[f]) continue;
        capture_state::fault_gate = f / 2;
        capture_state::stuck_value = 1'(f % 2);
        capture(p, result);
        if ((|(result ^ fault_free[p])) === 1'b1) begin
          observed[f] = 1'b1;
          observed_by[f] = p;
        end
      end
    end

    for (int f = slice; f < FAULTS; f += slices) begin
      if (observed[f]) $display("capture: observed %s by pattern %0d", fault_names[f], observed_by[f]);
      else $display("capture: unobserved %s", fault_names[f]);
    end
    $display("capture: slice %0d of %0d, %0d patterns (%0d random, %0d targeted), %0d flops, %0d clock gates, at most %0d flops unknown after capture",
             slice, slices, patterns, random_patterns, targeted_patterns, FLOPS, GATES, most_unknown);
    if (capture_state::races != 0) $error("capture: %0d flop or gate inputs moved within the capture clock", capture_state::races);
    $finish;
  end

endmodule
