`timescale 1ns/1ps

`ifndef RDO_SAMPLES_PER_CYCLE
  `define RDO_SAMPLES_PER_CYCLE 2
`endif

module reset_edge_tb;

  localparam int SAMPLES_PER_CYCLE = `RDO_SAMPLES_PER_CYCLE;
  localparam real PERIOD_NS = 7.0;
  localparam real SKEW = 0.1;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_QP = 12'h010;

  // Minimum reset lengths in clk cycles (4 clk, and 4 axil_clk)
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 8;

  localparam int OFFSET_SPAN = 6;         // request start from this many clk cycles before the fall to as many after
  localparam int ACCEPT_LIMIT = 64;       // clk cycles from the release to the acceptance of a held request
  localparam int RESPONSE_LIMIT = 16;     // clk cycles from an acceptance to its response
  localparam int SOURCE_SERVE_LIMIT = 6;  // clk cycles from the end of a core reset to the next source beat
  localparam int CAND_CLOSED_CYCLES = 16; // cycles after a core reset in which cand_ready must stay low
  localparam int LOG_EDGES = 1 << 16;
  localparam int MAX_REPORTS = 30;

  typedef enum int {AXIL_ALONE, CORE_ALONE, BOTH} reset_kind_t;

  // CLOCKS
  logic clk;
  logic axil_clk;
  bit axil_phase;
  int cycle;                              // rising edges of clk so far

  // Rising edges of axil_clk fall on the odd edges of clk
  initial begin
    clk = 0;
    axil_clk = 0;
    axil_phase = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      axil_clk = !axil_phase;
      axil_phase = !axil_phase;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // DUT
  logic rst_n;
  logic axil_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic src_valid;
  logic src_ready;
  logic [63:0] src_data;
  logic src_last;
  logic cand_valid;
  logic cand_ready;
  logic [71:0] cand_data;
  logic rec_valid;
  logic rec_ready;
  logic [31:0] rec_data;
  logic rec_last;
  logic rec_bg;
  logic lvl_valid;
  logic lvl_ready;
  logic [31:0] lvl_data;
  logic lvl_last;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  cappadocia_rdo #(.SAMPLES_PER_CYCLE(SAMPLES_PER_CYCLE)) dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // PORT LOG
  // Entry e holds what the design sees at rising edge e of clk, sampled at the
  // falling edge before it. Inputs change only a skew after a rising edge.
  bit axil_edge [LOG_EDGES];
  bit src_ready_log [LOG_EDGES];
  bit cand_ready_log [LOG_EDGES];
  bit src_take [LOG_EDGES];
  bit cand_take [LOG_EDGES];
  bit rec_valid_log [LOG_EDGES];
  bit lvl_valid_log [LOG_EDGES];
  bit awready_log [LOG_EDGES];
  bit wready_log [LOG_EDGES];
  bit arready_log [LOG_EDGES];
  bit bvalid_log [LOG_EDGES];
  bit rvalid_log [LOG_EDGES];
  bit aw_take [LOG_EDGES];
  bit w_take [LOG_EDGES];
  bit ar_take [LOG_EDGES];
  bit b_take [LOG_EDGES];
  bit r_take [LOG_EDGES];
  logic [1:0] bresp_log [LOG_EDGES];
  logic [1:0] rresp_log [LOG_EDGES];
  logic [31:0] rdata_log [LOG_EDGES];

  bit checks_on = 0;                      // set once the first reset has acted

  always @(negedge clk) begin
    int e;
    e = cycle + 1;
    if (e >= LOG_EDGES) $fatal(1, "PORTS FAIL reset_edge: log full at cycle %0d", cycle);
    axil_edge[e] = !axil_clk;
    src_ready_log[e] = src_ready === 1'b1;
    cand_ready_log[e] = cand_ready === 1'b1;
    src_take[e] = src_valid && src_ready === 1'b1;
    cand_take[e] = cand_valid && cand_ready === 1'b1;
    rec_valid_log[e] = rec_valid !== 1'b0;
    lvl_valid_log[e] = lvl_valid !== 1'b0;
    awready_log[e] = s_axil_awready !== 1'b0;
    wready_log[e] = s_axil_wready !== 1'b0;
    arready_log[e] = s_axil_arready !== 1'b0;
    bvalid_log[e] = s_axil_bvalid !== 1'b0;
    rvalid_log[e] = s_axil_rvalid !== 1'b0;
    aw_take[e] = !axil_clk && s_axil_awvalid && s_axil_awready === 1'b1;
    w_take[e] = !axil_clk && s_axil_wvalid && s_axil_wready === 1'b1;
    ar_take[e] = !axil_clk && s_axil_arvalid && s_axil_arready === 1'b1;
    b_take[e] = !axil_clk && s_axil_bvalid === 1'b1 && s_axil_bready;
    r_take[e] = !axil_clk && s_axil_rvalid === 1'b1 && s_axil_rready;
    bresp_log[e] = s_axil_bresp;
    rresp_log[e] = s_axil_rresp;
    rdata_log[e] = s_axil_rdata;
    if (checks_on && $isunknown({src_ready, cand_ready, rec_valid, lvl_valid, s_axil_awready, s_axil_wready,
                                 s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      error($sformatf("unknown control output before edge %0d", e));
    end
  end

  // RESET EDGES
  // A domain's registers take the reset from the third rising edge of its own
  // clock after its pin falls (R) to the second after the pin rises (L). The
  // pins change just after a rising edge of clk.
  function automatic int next_axil_edge(input int e);
    return (e % 2 == 0) ? e + 1 : e + 2;
  endfunction

  function automatic int core_reset_first(input int fall);
    return fall + 3;
  endfunction

  function automatic int core_reset_last(input int rise);
    return rise + 2;
  endfunction

  function automatic int axil_reset_first(input int fall);
    return next_axil_edge(fall) + 4;
  endfunction

  function automatic int axil_reset_last(input int rise);
    return next_axil_edge(rise) + 2;
  endfunction

  // TALLIES
  int errors = 0;
  int trials = 0;
  int axil_requests = 0;
  int axil_answered = 0;
  int axil_lost = 0;
  int axil_taken_at_first = 0;         // requests taken at R
  int axil_taken_in_reset = 0;         // requests taken after R and up to L
  int axil_ready_in_reset = 0;
  int stream_beats_at_first = 0;
  int stream_beats_in_reset = 0;
  int stream_ready_in_reset = 0;
  int valid_in_reset = 0;
  int served_after_reset = 0;
  int witnesses = 0;

  // Sweep tallies by kind of reset
  int sweep_trials [3] = '{0, 0, 0};
  int sweep_requests [3] = '{0, 0, 0};
  int sweep_lost [3] = '{0, 0, 0};
  int sweep_beats_at_first [3] = '{0, 0, 0};

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("PORTS ERROR reset_edge cycle %0d: %s", cycle, message);
  endfunction

  // EDGE WAITS
  // Returns a skew after rising edge e, which must still lie ahead.
  task automatic at_edge(input int e);
    if (cycle >= e) $fatal(1, "PORTS FAIL reset_edge: edge %0d already passed at %0d", e, cycle);
    do begin
      @(posedge clk);
      #(SKEW);
    end while (cycle < e);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(SKEW);
  endtask

  // AXI MASTER
  // Each request is presented a skew after edge START and held until accepted.
  task automatic hold_write(input int start, input logic [11:0] address, input logic [31:0] data,
                            output int accept_edge);
    at_edge(start);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    accept_edge = -1;
    for (int waited = 0; waited < ACCEPT_LIMIT && accept_edge < 0; waited++) begin
      @(negedge clk);
      if (!axil_clk && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) accept_edge = cycle + 1;
    end
    after_edge();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (accept_edge < 0) error($sformatf("write of 0x%03h presented at edge %0d never accepted", address, start));
  endtask

  task automatic hold_read(input int start, input logic [11:0] address, output int accept_edge);
    at_edge(start);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    accept_edge = -1;
    for (int waited = 0; waited < ACCEPT_LIMIT && accept_edge < 0; waited++) begin
      @(negedge clk);
      if (!axil_clk && s_axil_arready === 1'b1) accept_edge = cycle + 1;
    end
    after_edge();
    s_axil_arvalid = 0;
    if (accept_edge < 0) error($sformatf("read of 0x%03h presented at edge %0d never accepted", address, start));
  endtask

  // Finds the response to the request accepted at edge ACCEPTED, -1 if none
  function automatic int write_response(input int accepted);
    for (int e = accepted + 1; e <= accepted + RESPONSE_LIMIT; e++) if (b_take[e]) return e;
    return -1;
  endfunction

  function automatic int read_response(input int accepted);
    for (int e = accepted + 1; e <= accepted + RESPONSE_LIMIT; e++) if (r_take[e]) return e;
    return -1;
  endfunction

  // Write and read that wait for their responses, for set-up and follow-up
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int accepted;
    int response;
    hold_write(cycle + 1, address, data, accepted);
    repeat (RESPONSE_LIMIT) @(negedge clk);
    if (accepted < 0) return;
    response = write_response(accepted);
    if (response < 0) error($sformatf("no response to the write of 0x%03h accepted at edge %0d", address, accepted));
    else if (bresp_log[response] != 2'b00) error($sformatf("write of 0x%03h answered with %0d", address,
                                                            bresp_log[response]));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int accepted;
    int response;
    data = 'x;
    hold_read(cycle + 1, address, accepted);
    repeat (RESPONSE_LIMIT) @(negedge clk);
    if (accepted < 0) return;
    response = read_response(accepted);
    if (response < 0) error($sformatf("no response to the read of 0x%03h accepted at edge %0d", address, accepted));
    else if (rresp_log[response] != 2'b00) error($sformatf("read of 0x%03h answered with %0d", address,
                                                            rresp_log[response]));
    else data = rdata_log[response];
  endtask

  // STREAM SENDERS
  // A sender holds valid from edge START and sends a new beat after each
  // transfer. The source sender stops after the first beat taken after edge
  // AFTER. The candidate sender keeps its beat until the caller takes it down.
  // Candidate tags carry no macroblock start, so an unaligned intake drops
  // every beat and never stalls the port.
  task automatic send_source(input int start, input int after, output int served_edge);
    logic [63:0] serial;
    bit taken;
    serial = 64'(start) << 16;
    served_edge = -1;
    at_edge(start);
    src_data = serial;
    src_last = 0;
    src_valid = 1;
    while (served_edge < 0 && cycle < after + SOURCE_SERVE_LIMIT) begin
      @(negedge clk);
      taken = src_ready === 1'b1;
      if (taken && cycle + 1 > after) served_edge = cycle + 1;
      after_edge();
      if (taken) begin
        serial++;
        src_data = serial;
      end
    end
    src_valid = 0;
  endtask

  task automatic send_candidates(input int start, input int stop_edge);
    logic [71:0] serial;
    bit taken;
    serial = 72'(start) << 16;
    at_edge(start);
    cand_data = serial;
    cand_valid = 1;
    while (cycle < stop_edge) begin
      @(negedge clk);
      taken = cand_ready === 1'b1;
      after_edge();
      if (taken) begin
        serial++;
        cand_data = serial;
      end
    end
  endtask

  // Sets APPLY and waits for the held candidate beat, or for cand_ready alone
  // when no beat is held
  task automatic open_candidates(input string where);
    int waited;
    bit taken;
    axil_write(ADDR_CTRL, 32'd1);
    waited = 0;
    taken = 0;
    while (!taken && waited < ACCEPT_LIMIT) begin
      @(negedge clk);
      taken = cand_ready === 1'b1;
      after_edge();
      waited++;
    end
    cand_valid = 0;
    if (!taken) error($sformatf("%s: cand_ready not high within %0d cycles of APPLY", where, ACCEPT_LIMIT));
  endtask

  // PIN DRIVER
  task automatic drive_pins(input reset_kind_t kind, input int fall, input int rise);
    at_edge(fall);
    if (kind != AXIL_ALONE) rst_n = 0;
    if (kind != CORE_ALONE) axil_rst_n = 0;
    at_edge(rise);
    rst_n = 1;
    axil_rst_n = 1;
  endtask

  // TRIAL CHECKS
  // Readies low at every edge at which the domain's registers take the reset,
  // valid outputs low once they have, and nothing taken there.
  function automatic void check_core_window(input string where, input int first, input int last);
    for (int e = first; e <= last; e++) begin
      if (src_ready_log[e] || cand_ready_log[e]) begin
        stream_ready_in_reset++;
        error($sformatf("%s: src_ready %0d cand_ready %0d at edge %0d, core reset edges %0d to %0d", where,
                        src_ready_log[e], cand_ready_log[e], e, first, last));
      end
      if (e == first) stream_beats_at_first += src_take[e] + cand_take[e];
      else stream_beats_in_reset += src_take[e] + cand_take[e];
      if (e > first && (rec_valid_log[e] || lvl_valid_log[e])) begin
        valid_in_reset++;
        error($sformatf("%s: rec_valid %0d lvl_valid %0d at edge %0d during the core reset", where, rec_valid_log[e],
                        lvl_valid_log[e], e));
      end
    end
  endfunction

  function automatic void check_axil_window(input string where, input int first, input int last);
    for (int e = first; e <= last; e++) begin
      if (!axil_edge[e]) continue;
      if (awready_log[e] || wready_log[e] || arready_log[e]) begin
        axil_ready_in_reset++;
        error($sformatf("%s: awready %0d wready %0d arready %0d at edge %0d, AXI reset edges %0d to %0d", where,
                        awready_log[e], wready_log[e], arready_log[e], e, first, last));
      end
      if (e == first) axil_taken_at_first += aw_take[e] + ar_take[e];
      else axil_taken_in_reset += aw_take[e] + ar_take[e];
      if (e > first && (bvalid_log[e] || rvalid_log[e])) begin
        valid_in_reset++;
        error($sformatf("%s: bvalid %0d rvalid %0d at edge %0d during the AXI reset", where, bvalid_log[e],
                        rvalid_log[e], e));
      end
    end
  endfunction

  // Every accepted request is answered with OKAY, and nothing else is answered
  function automatic void check_responses(input string where, input int first, input int last, input int write_edge,
                                          input int read_edge);
    int writes;
    int reads;
    int answers;
    writes = 0;
    reads = 0;
    answers = 0;
    for (int e = first; e <= last; e++) begin
      if (aw_take[e] != w_take[e]) error($sformatf("%s: address and data of a write taken apart at edge %0d", where, e));
      writes += aw_take[e];
      reads += ar_take[e];
      answers += b_take[e] + r_take[e];
    end
    axil_requests += 2;
    if (writes != (write_edge >= 0) || reads != (read_edge >= 0)) begin
      error($sformatf("%s: %0d writes and %0d reads taken for one of each", where, writes, reads));
    end
    if (write_edge >= 0) begin
      int response;
      response = write_response(write_edge);
      if (response < 0) begin
        axil_lost++;
        error($sformatf("%s: write accepted at edge %0d never answered", where, write_edge));
      end else begin
        axil_answered++;
        if (bresp_log[response] != 2'b00) error($sformatf("%s: write answered with %0d", where, bresp_log[response]));
      end
    end
    if (read_edge >= 0) begin
      int response;
      response = read_response(read_edge);
      if (response < 0) begin
        axil_lost++;
        error($sformatf("%s: read accepted at edge %0d never answered", where, read_edge));
      end else begin
        axil_answered++;
        if (rresp_log[response] != 2'b00) error($sformatf("%s: read answered with %0d", where, rresp_log[response]));
      end
    end
    if (answers != writes + reads) error($sformatf("%s: %0d responses to %0d requests", where, answers, writes + reads));
  endfunction

  // SWEEP TRIAL
  // The pins fall a skew after edge FALL, whose parity sets the phase of
  // axil_clk, and rise LENGTH clk cycles later. Requests and beats are
  // presented OFFSET cycles from the fall and held across it.
  task automatic sweep_trial(input reset_kind_t kind, input int parity, input int offset, input int length);
    int fall;
    int rise;
    int first_edge;
    int write_edge;
    int read_edge;
    int source_edge;
    int core_first;
    int core_last;
    int axil_first;
    int axil_last;
    string where;

    fall = cycle + 2 + OFFSET_SPAN;
    if (fall % 2 != parity) fall++;
    rise = fall + length;
    first_edge = cycle + 1;
    core_first = core_reset_first(fall);
    core_last = core_reset_last(rise);
    axil_first = axil_reset_first(fall);
    axil_last = axil_reset_last(rise);
    where = $sformatf("%s fall after edge %0d, length %0d, start %0d", kind.name(), fall, length, offset);
    write_edge = -1;
    read_edge = -1;
    source_edge = -1;
    trials++;

    if (kind != AXIL_ALONE && cand_ready !== 1'b1) error($sformatf("%s: cand_ready low before the trial", where));

    fork
      drive_pins(kind, fall, rise);
      if (kind != CORE_ALONE) hold_write(fall + offset, ADDR_QP, 32'(trials % 64), write_edge);
      if (kind != CORE_ALONE) hold_read(fall + offset, ADDR_QP, read_edge);
      if (kind != AXIL_ALONE) send_source(fall + offset, core_last, source_edge);
      if (kind != AXIL_ALONE) send_candidates(fall + offset, core_last + CAND_CLOSED_CYCLES);
    join
    repeat (RESPONSE_LIMIT + 2) @(negedge clk);

    sweep_trials[kind]++;
    sweep_requests[kind] -= axil_requests;
    sweep_lost[kind] -= axil_lost;
    sweep_beats_at_first[kind] -= stream_beats_at_first;

    if (kind != AXIL_ALONE) begin
      check_core_window(where, core_first, core_last);
      if (source_edge < 0) error($sformatf("%s: no source beat taken within %0d cycles of the core reset", where,
                                           SOURCE_SERVE_LIMIT));
      else served_after_reset++;
      for (int e = core_last + 1; e <= core_last + CAND_CLOSED_CYCLES; e++) begin
        if (cand_ready_log[e]) begin
          error($sformatf("%s: cand_ready high at edge %0d before APPLY", where, e));
          break;
        end
      end
    end
    if (kind != CORE_ALONE) begin
      check_axil_window(where, axil_first, axil_last);
      check_responses(where, first_edge, cycle, write_edge, read_edge);
      if (write_edge > axil_last) served_after_reset++;
      if (read_edge > axil_last) served_after_reset++;
    end

    sweep_requests[kind] += axil_requests;
    sweep_lost[kind] += axil_lost;
    sweep_beats_at_first[kind] += stream_beats_at_first;

    // The core keeps its bank through an AXI reset alone
    if (kind == AXIL_ALONE) begin
      for (int e = first_edge; e <= cycle; e++) begin
        if (!cand_ready_log[e]) begin
          error($sformatf("%s: cand_ready low at edge %0d during an AXI reset alone", where, e));
          break;
        end
      end
    end

    if (kind != AXIL_ALONE) begin
      open_candidates(where);
      served_after_reset++;
    end
    repeat (4) after_edge();
  endtask

  // FIRST CYCLE AFTER A RESET
  // The pins fall with every port idle. A write and a read of QP, a source
  // beat and a candidate beat are presented a skew after edge L + DELAY, the
  // last edge at which the domain takes the reset, and must all be served.
  task automatic first_access_trial(input reset_kind_t kind, input int parity, input int delay);
    int fall;
    int rise;
    int last;
    int write_edge;
    int read_edge;
    int source_edge;
    logic [31:0] value;
    logic [31:0] data;
    string where;

    fall = cycle + 4;
    if (fall % 2 != parity) fall++;
    rise = fall + (kind == CORE_ALONE ? CORE_RESET_CYCLES : AXIL_RESET_CYCLES);
    last = kind == CORE_ALONE ? core_reset_last(rise) : axil_reset_last(rise);
    if (kind == BOTH && core_reset_last(rise) > last) last = core_reset_last(rise);
    where = $sformatf("%s first access at edge %0d + %0d", kind.name(), last, delay);
    value = 32'(6'h2A ^ 6'(trials));
    write_edge = -1;
    read_edge = -1;
    source_edge = -1;
    trials++;

    drive_pins(kind, fall, rise);
    fork
      if (kind != CORE_ALONE) hold_write(last + delay, ADDR_QP, value, write_edge);
      if (kind != CORE_ALONE) hold_read(last + delay, ADDR_QP, read_edge);
      if (kind != AXIL_ALONE) send_source(last + delay, last + delay, source_edge);
      if (kind != AXIL_ALONE) send_candidates(last + delay, last + delay + 1);
    join
    repeat (RESPONSE_LIMIT + 2) @(negedge clk);

    if (kind != CORE_ALONE) begin
      int response;
      check_responses(where, fall, cycle, write_edge, read_edge);
      served_after_reset += (write_edge >= 0) + (read_edge >= 0);

      // The read taken with the write returns the value from before it
      if (read_edge >= 0 && read_edge <= write_edge) begin
        response = read_response(read_edge);
        if (response >= 0 && rdata_log[response] != 32'd0) error($sformatf("%s: QP read as %0d, reset value 0", where,
                                                                            rdata_log[response]));
      end
      axil_read(ADDR_QP, data);
      if (data !== value) error($sformatf("%s: QP reads %0d after the write of %0d", where, data, value));
    end
    if (kind != AXIL_ALONE) begin
      if (source_edge < 0) error($sformatf("%s: source beat not taken", where));
      else served_after_reset++;
      open_candidates(where);
      served_after_reset++;
    end
    repeat (4) after_edge();
  endtask

  // WITNESSES OF R
  // A response held by a low BREADY and RREADY, and a level beat held by a
  // low lvl_ready, must stay valid up to edge R and be gone right after it. This shows R at the ports as the edge at which
  // the domain's registers take the reset.
  task automatic axil_witness(input int parity);
    int write_edge;
    int read_edge;
    int fall;
    int first;
    string where;

    s_axil_bready = 0;
    s_axil_rready = 0;
    hold_write(cycle + 1, ADDR_QP, 32'd5, write_edge);
    hold_read(cycle + 1, ADDR_QP, read_edge);
    repeat (4) after_edge();
    fall = cycle + 2;
    if (fall % 2 != parity) fall++;
    first = axil_reset_first(fall);
    where = $sformatf("AXI witness, fall after edge %0d", fall);
    drive_pins(AXIL_ALONE, fall, fall + AXIL_RESET_CYCLES);
    repeat (8) after_edge();
    s_axil_bready = 1;
    s_axil_rready = 1;
    repeat (8) after_edge();

    for (int e = fall + 1; e <= first; e++) begin
      if (!bvalid_log[e] || !rvalid_log[e]) error($sformatf("%s: bvalid %0d rvalid %0d at edge %0d, before R = %0d",
                                                            where, bvalid_log[e], rvalid_log[e], e, first));
    end
    if (bvalid_log[first + 1] || rvalid_log[first + 1]) begin
      error($sformatf("%s: bvalid %0d rvalid %0d right after R = %0d", where, bvalid_log[first + 1],
                      rvalid_log[first + 1], first));
    end
    for (int e = first + 1; e <= cycle; e++) begin
      if (b_take[e] || r_take[e]) error($sformatf("%s: response at edge %0d after the reset", where, e));
    end
    witnesses++;
  endtask

  task automatic core_witness();
    int fall;
    int first;
    int waited;
    bit taken;
    string where;

    lvl_ready = 0;
    rec_ready = 0;

    // Block 0 of a macroblock, one candidate tagged as macroblock start and last
    fork
      begin
        for (int beat = 0; beat < 16; beat++) begin
          src_data = {32'h8080_8080, 32'h9696_9696};
          src_last = 0;
          src_valid = 1;
          waited = 0;
          do begin
            @(negedge clk);
            taken = src_ready === 1'b1;
            after_edge();
            if (++waited > ACCEPT_LIMIT) $fatal(1, "PORTS FAIL reset_edge: witness source beat not taken");
          end while (!taken);
        end
        src_valid = 0;
      end
      begin
        bit cand_taken;
        int cand_waited;
        for (int beat = 0; beat < 16; beat++) begin
          cand_data = {beat == 0 ? 8'h30 : 8'h00, 32'h6464_6464, 32'h6464_6464};
          cand_valid = 1;
          cand_waited = 0;
          do begin
            @(negedge clk);
            cand_taken = cand_ready === 1'b1;
            after_edge();
            if (++cand_waited > 4 * ACCEPT_LIMIT) $fatal(1, "PORTS FAIL reset_edge: witness candidate beat not taken");
          end while (!cand_taken);
        end
        cand_valid = 0;
      end
    join
    waited = 0;
    while (lvl_valid !== 1'b1) begin
      after_edge();
      if (++waited > 4000) $fatal(1, "PORTS FAIL reset_edge: witness block gave no level beat");
    end

    repeat (4) after_edge();
    fall = cycle + 2;
    first = core_reset_first(fall);
    where = $sformatf("core witness, fall after edge %0d", fall);
    drive_pins(CORE_ALONE, fall, fall + CORE_RESET_CYCLES);
    repeat (8) after_edge();
    lvl_ready = 1;
    rec_ready = 1;
    repeat (8) after_edge();

    for (int e = fall + 1; e <= first; e++) begin
      if (!lvl_valid_log[e]) error($sformatf("%s: lvl_valid low at edge %0d, before R = %0d", where, e, first));
    end
    for (int e = first + 1; e <= cycle; e++) begin
      if (lvl_valid_log[e] || rec_valid_log[e]) begin
        error($sformatf("%s: lvl_valid %0d rec_valid %0d at edge %0d, after R = %0d", where, lvl_valid_log[e],
                        rec_valid_log[e], e, first));
        break;
      end
    end
    witnesses++;
    open_candidates(where);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 0;
    axil_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    src_valid = 0;
    src_data = '0;
    src_last = 0;
    cand_valid = 0;
    cand_data = '0;
    rec_ready = 1;
    lvl_ready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    repeat (10) after_edge();
    if (axil_clk !== 1'b0 || cycle % 2 != 0) $fatal(1, "PORTS FAIL reset_edge: axil_clk out of its expected phase");
    checks_on = 1;
    rst_n = 1;
    axil_rst_n = 1;
    repeat (10) after_edge();
    open_candidates("set-up");

    // AXI reset alone
    for (int parity = 0; parity < 2; parity++) axil_witness(parity);
    for (int parity = 0; parity < 2; parity++) begin
      for (int length = AXIL_RESET_CYCLES; length <= 2 * AXIL_RESET_CYCLES; length += AXIL_RESET_CYCLES) begin
        for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) sweep_trial(AXIL_ALONE, parity, offset, length);
      end
    end
    for (int delay = -1; delay <= 2; delay++) first_access_trial(AXIL_ALONE, delay % 2 == 0, delay);

    // Core reset alone
    core_witness();
    for (int parity = 0; parity < 2; parity++) begin
      for (int length = CORE_RESET_CYCLES; length <= 2 * CORE_RESET_CYCLES; length += CORE_RESET_CYCLES) begin
        for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) sweep_trial(CORE_ALONE, parity, offset, length);
      end
    end
    for (int delay = -1; delay <= 2; delay++) first_access_trial(CORE_ALONE, delay % 2 == 0, delay);

    // Both resets together
    for (int parity = 0; parity < 2; parity++) begin
      for (int length = AXIL_RESET_CYCLES; length <= 2 * AXIL_RESET_CYCLES; length += AXIL_RESET_CYCLES) begin
        for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) sweep_trial(BOTH, parity, offset, length);
      end
    end
    for (int delay = -1; delay <= 2; delay++) first_access_trial(BOTH, delay % 2 == 0, delay);

    $display("PORTS TALLY reset_edge trials=%0d witnesses=%0d axi_requests=%0d answered=%0d lost=%0d",
             trials, witnesses, axil_requests, axil_answered, axil_lost);
    $display("PORTS TALLY reset_edge axi_taken_at_R=%0d axi_taken_after_R=%0d axi_ready_edges_in_reset=%0d",
             axil_taken_at_first, axil_taken_in_reset, axil_ready_in_reset);
    $display("PORTS TALLY reset_edge stream_beats_at_R=%0d stream_beats_after_R=%0d stream_ready_edges_in_reset=%0d",
             stream_beats_at_first, stream_beats_in_reset, stream_ready_in_reset);
    $display("PORTS TALLY reset_edge valid_edges_in_reset=%0d served_after_reset=%0d", valid_in_reset,
             served_after_reset);
    for (int index = 0; index < 3; index++) begin
      reset_kind_t kind;
      kind = reset_kind_t'(index);
      $display("PORTS TALLY reset_edge sweep %s: trials=%0d axi_requests=%0d lost=%0d stream_beats_at_R=%0d",
               kind.name(), sweep_trials[kind], sweep_requests[kind], sweep_lost[kind], sweep_beats_at_first[kind]);
    end
    if (errors == 0 && trials > 0 && witnesses == 3 && axil_answered == axil_requests && served_after_reset > 0) begin
      $display("PORTS PASS reset_edge SAMPLES_PER_CYCLE=%0d trials=%0d axi_requests=%0d", SAMPLES_PER_CYCLE, trials,
               axil_requests);
      $finish;
    end else begin
      $display("PORTS FAIL reset_edge SAMPLES_PER_CYCLE=%0d errors=%0d", SAMPLES_PER_CYCLE, errors);
      $fatal(1, "reset_edge failed");
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (LOG_EDGES - 16));
    $fatal(1, "PORTS FAIL reset_edge: watchdog expired at cycle %0d", cycle);
  end

endmodule
