`timescale 1ns/1ps

// The bench follows the design's default of SAMPLES_PER_CYCLE and leaves the
// design's parameter alone, so that it runs on netlists too. A build for the
// other value defines RDO_SAMPLES_PER_CYCLE, which also sets the design's
// parameter.
`ifdef RDO_SAMPLES_PER_CYCLE
  `define RDO_DUT_PARAMETERS #(.SAMPLES_PER_CYCLE(`RDO_SAMPLES_PER_CYCLE))
`else
  `define RDO_SAMPLES_PER_CYCLE 2
  `define RDO_DUT_PARAMETERS
`endif

module cappadocia_rdo_tb;
  import rdo_model::*;

  // CONFIGURATION
  localparam int SAMPLES_PER_CYCLE = `RDO_SAMPLES_PER_CYCLE;
  localparam int CANDIDATE_LIMIT = SAMPLES_PER_CYCLE;

  // SPECIFICATION FIGURES
  localparam int FWD_DEPTH = (SAMPLES_PER_CYCLE == 2) ? 51 : 31;
  localparam int FWD_DEPTH_WAIT = (SAMPLES_PER_CYCLE == 2) ? 2 : 0;   // last beat held in the port register by the pacing
  localparam int HEADER_OFFSET = 2;
  localparam int LATENCY_LIMIT = 76;
  localparam int TURNAROUND_LIMIT = 500;
  localparam real BLOCK_CYCLES_LIMIT = 66.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 4;

  // RESIDUAL PATTERNS
  // An ordinary residual found by search whose reconstruction at QP 63
  // reaches +628 at row 2, column 1, and -628 when negated.
  localparam int OVERSHOOT [8][8] = '{
    '{ 255,  -27, -255,  250, -255, -217,  253,  246},
    '{-255,   50,    7, -250, -249,  255,  254,  233},
    '{ 165,  255, -255, -255, -255,  157,  247, -249},
    '{-255,  255,   47, -243,  233, -255,  -18, -255},
    '{-255,  255, -255,  222, -255, -235, -255, -255},
    '{-150,  255, -252,  255, -247, -255,  255,  255},
    '{-255, -152,  237,  255, -255, -255, -255, -253},
    '{-208,  255, -255,  249,  255,  181,  255,  253}
  };

  // BENCH LIMITS
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int IDLE_TIMEOUT = 6000;
  localparam int MAX_ERRORS = 5;

  // A settings write this close behind a copy may still find APPLY set,
  // because the core clears it a few cycles after the first candidate beat.
  localparam int RACE_WINDOW = 16;

  // Beats that may sit in port registers when a core reset lands.
  localparam int RESET_SLACK = 6;

  // RANDOM SOURCE
  class random_source;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // PORT REGISTER MIRROR
  // Finds from the port alone the rising edge at which the logic behind a
  // port register takes each beat. Ready is low exactly while the register's
  // second entry is full, so a take shows in every cycle in which a beat
  // arrives or the second entry is full. In a cycle with neither it is only
  // bounded, and the bound closes when the next beat arrives.
  localparam int NEVER = 32'h7FFF_FFFF;

  class port_mirror;
    int transfer_cycle [$];
    int take_first [$];         // earliest edge at which each beat can have been taken
    int take_last [$];          // latest such edge, NEVER where it can still be later
    bit lost_step = 0;
    int held;                   // beats in the register
    int front;                  // log index of the oldest held beat
    bit maybe_taken;            // the oldest held beat may be gone already
    int maybe_edge;
    bit last_transfer;
    bit running = 0;

    // The register is empty when its logic leaves reset.
    function void start();
      held = 0;
      front = take_first.size();
      maybe_taken = 0;
      last_transfer = 0;
      running = 1;
    endfunction

    // From the first edge whose take the ready no longer shows up to the reset
    // every held beat is lost, except that the oldest may have been taken at or
    // after that edge, or earlier where it may be gone already.
    function void stop(int first_unseen);
      if (!running) return;
      held += last_transfer;
      for (int j = front; j < front + held; j++) begin
        take_first[j] = (j == front && maybe_taken) ? maybe_edge : first_unseen;
        take_last[j] = NEVER;
      end
      running = 0;
    endfunction

    function void take(int taken_edge);
      take_first[front] = maybe_taken ? maybe_edge : taken_edge;
      take_last[front] = taken_edge;
      if (take_first[front] < transfer_cycle[front] + 2) lost_step = 1;
      front++;
      held--;
      maybe_taken = 0;
    endfunction

    // Called at the falling edge of each cycle with the port's ready and
    // transfer; settles the cycle before. Returns 0 where ready disagrees, or
    // where a beat would be taken before the edge after its transfer.
    function bit step(int cycle_now, bit ready, bit transfer);
      bit full;
      bit agrees;
      agrees = 1;
      if (running) begin
        full = !ready;
        if (held > 0) begin
          if (held == 2 || last_transfer) begin
            if (!full) take(cycle_now);
            else maybe_taken = 0;
          end else if (!maybe_taken) begin
            maybe_taken = 1;
            maybe_edge = cycle_now;
          end
        end
        held += last_transfer;
        if (held > 0 && (held == 2) != full) agrees = 0;
        if (lost_step) agrees = 0;
        lost_step = 0;
        last_transfer = transfer;
      end
      if (transfer) begin
        transfer_cycle.push_back(cycle_now);
        take_first.push_back(NEVER);
        take_last.push_back(NEVER);
      end
      return agrees;
    endfunction
  endclass

  // EXPECTED BLOCK
  class choice_group;
    int choice = -1;
  endclass

  class expected_block;
    int mb_serial;
    int block_index;
    int source_mb;
    candidate cands [$];
    int option_count = 0;
    settings_t option_settings [2];
    block_result option [2];
    bit possible [2];
    choice_group group = null;
    bit evaluated = 0;
    int last_beat_cycle = 0;
    int header_cycle = -1;
    bit header_idle = 0;
  endclass

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  int cycle;                    // rising edges of clk so far
  bit axil_phase;

  // Inputs change a skew after the rising edge and every port is sampled at
  // the falling edge, so no bench process races the design at an edge. A
  // transfer is counted in the cycle in which valid and ready are both high.
  localparam real SKEW = 0.1;
  event axil_sample;            // falling edge of clk before a rising axil_clk

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.0;
    clk = 0;
    axil_clk = 0;
    axil_phase = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = !axil_phase;
      axil_phase = !axil_phase;
      cycle++;
      #(period_ns / 2.0);
      clk = 0;
      if (!axil_clk) ->axil_sample;
    end
  end

  // DUT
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

  cappadocia_rdo `RDO_DUT_PARAMETERS dut (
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

  // BENCH STATE
  string test_name;
  int unsigned seed = 1;
  random_source rng;            // stimulus
  random_source stall_rng;      // ready and gap patterns
  register_model regs;
  source_model source;
  intake_model intake;
  int error_count = 0;

  settings_t bank_option [2];   // settings the core is believed to use
  int bank_options = 0;
  choice_group bank_group;
  int last_copy_cycle = -1000;
  bit race_reset_copy = 0;      // next macroblock start may or may not copy
  settings_t race_settings;
  bit counters_known = 1;

  expected_block lvl_queue [$];
  expected_block rec_queue [$];
  int lvl_index = 0;
  int rec_index = 0;
  bit lvl_valid_prev = 0;
  bit header_noted = 0;
  int prev_trailer_cycle = -1000;

  bit latency_checks = 0;
  int latency_checked = 0;
  int latency_max = 0;
  int fwd_checked = 0;
  int header_cycles [$];
  int mb_serial = -1;
  int mb_first_cycle [int];
  int mb_done_cycle [int];
  int mbs_done = 0;
  int blocks_done = 0;
  int level_blocks_done = 0;
  int wins_form [2] = '{0, 0};
  int wins_index [8] = '{default: 0};
  int static_wins [2] = '{0, 0};
  int single_level_blocks = 0;
  int estimate_checked = 0;
  int max_nonzero = 0;

  typedef struct {
    logic [63:0] data;
    logic last;
  } source_beat_t;

  source_beat_t src_queue [$];
  logic [71:0] cand_queue [$];
  int src_gap_percent = 0;
  int cand_gap_percent = 0;
  int cand_release_cycle = 0;
  int src_accepted = 0;
  int src_accept_cycle [$];

  // EVENT LOG
  // Events per beat, in the order of the mirrors' logs, and per decided block
  // the edge at which it entered the winner path.
  port_mirror src_mirror = new();
  port_mirror cand_mirror = new();
  int src_error_log [$];
  int cand_error_log [$];
  int cand_start_log [$];
  int cand_block_end_log [$];
  int block_edge_log [$];
  bit block_exact_log [$];
  bit block_static_log [$];
  bit block_bd_log [$];
  bit level_port_free = 0;      // lvl_ready high since the last core reset
  int core_reset_edge = 0;      // R, where the core's registers take the reset
  int core_ready_stop = 0;      // first cycle whose src_ready and cand_ready the reset holds low
  int lvl_ready_percent = 100;
  bit lvl_ready_low = 0;
  int rec_ready_percent = 100;
  bit rec_ready_low = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  int core_low_edges = 0;
  int axil_low_edges = 0;

  // Outputs are judged only once the reset held from time zero has acted.
  bit monitors_on = 0;

  initial begin
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    monitors_on = 1;
  end

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL test=%s seed=%0d", test_name, seed);
    $finish;
  endfunction

  initial begin
    #1;
    forever begin
      #(period_ns * 1000.0);
      if (cycle > WATCHDOG_CYCLES) fatal("watchdog expired");
    end
  end

  // SETTINGS IN USE
  function automatic void copy_bank();
    bank_option[0] = regs.bank;
    bank_options = 1;
    bank_group = null;
    last_copy_cycle = cycle;
  endfunction

  function automatic void on_macroblock_start();
    mb_serial++;
    mb_first_cycle[mb_serial] = cycle;
    if (race_reset_copy) begin
      bank_option[1] = race_settings;
      bank_options = 2;
      bank_group = new();
      race_reset_copy = 0;
      regs.apply = 0;
      last_copy_cycle = cycle;
    end else if (regs.macroblock_start()) begin
      copy_bank();
    end
  endfunction

  function automatic void collapse_bank();
    if (bank_group != null && bank_group.choice >= 0) begin
      bank_option[0] = bank_option[bank_group.choice];
      bank_options = 1;
      bank_group = null;
      regs.bank = bank_option[0];
    end
  endfunction

  // EXPECTED OUTPUT
  function automatic void on_block_done();
    expected_block entry;
    entry = new();
    entry.mb_serial = mb_serial;
    entry.block_index = intake.done_block;
    entry.source_mb = intake.done_mb;
    intake.take_candidates(entry.cands);
    entry.option_count = bank_options;
    entry.group = bank_group;
    for (int k = 0; k < bank_options; k++) begin
      entry.option_settings[k] = bank_option[k];
      entry.possible[k] = 1;
    end
    entry.last_beat_cycle = cycle;
    lvl_queue.push_back(entry);
    rec_queue.push_back(entry);
  endfunction

  // Evaluated when its first output beat appears, because the last source
  // beats of the block may still sit in the port register at block end.
  function automatic void evaluate(expected_block entry);
    macroblock_source mb;
    if (entry.evaluated) return;
    entry.evaluated = 1;
    if (entry.source_mb >= source.mbs.size()) begin
      fail($sformatf("block %0d of macroblock %0d decided before its source arrived", entry.block_index,
                     entry.mb_serial));
      return;
    end
    mb = source.mbs[entry.source_mb];
    for (int k = 0; k < entry.option_count; k++) begin
      entry.option[k] = reference::evaluate_block(mb.orig[entry.block_index], mb.bg[entry.block_index], entry.cands,
                                       entry.option_settings[k], entry.block_index);
    end
    if (entry.option_count > 1) counters_known = 0;
    regs.count(CNT_BLOCKS);
    if (entry.option[0].is_static) regs.count(CNT_STATIC_BLOCKS);
    if (entry.option[0].form == 1) regs.count(CNT_BD_WINS);
    wins_form[entry.option[0].form]++;
    wins_index[entry.option[0].winner < 8 ? entry.option[0].winner : 7]++;
    if (entry.option[0].is_static) static_wins[entry.option[0].form]++;
    if (entry.option[0].nonzero == 1) single_level_blocks++;
    if (entry.option[0].nonzero > max_nonzero) max_nonzero = entry.option[0].nonzero;
  endfunction

  function automatic void restrict_choice(expected_block entry);
    if (entry.group != null && entry.group.choice >= 0) begin
      for (int k = 0; k < entry.option_count; k++) entry.possible[k] = (k == entry.group.choice);
    end
  endfunction

  function automatic void settle_choice(expected_block entry);
    int count;
    int last;
    count = 0;
    last = -1;
    for (int k = 0; k < entry.option_count; k++) begin
      if (entry.possible[k]) begin
        count++;
        last = k;
      end
    end
    if (count == 1 && entry.group != null && entry.group.choice < 0) entry.group.choice = last;
  endfunction

  function automatic int first_possible(expected_block entry);
    for (int k = 0; k < entry.option_count; k++) if (entry.possible[k]) return k;
    return 0;
  endfunction

  // SOURCE DRIVER
  bit src_take = 0;

  always @(negedge clk) begin
    src_take = monitors_on && src_valid && src_ready;
    if (!rst_n && cycle >= core_ready_stop) src_mirror.stop(core_ready_stop);
    if (!src_mirror.step(cycle, src_ready, src_take)) fail("src_ready disagrees with the port register's fill");
    if (src_take) begin
      bit error;
      error = source.accept(src_data, src_last);
      if (error) regs.count(CNT_SRC_ERRORS);
      src_error_log.push_back(error);
      src_accepted++;
      src_accept_cycle.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    #(period_ns * SKEW);
    if (!rst_n) begin
      src_valid = 0;
    end else if (!src_valid || src_take) begin
      if (src_queue.size() > 0 && !stall_rng.chance(src_gap_percent)) begin
        source_beat_t beat;
        beat = src_queue.pop_front();
        src_valid = 1;
        src_data = beat.data;
        src_last = beat.last;
      end else begin
        src_valid = 0;
      end
    end
    src_take = 0;
  end

  // CANDIDATE DRIVER AND INTAKE MIRROR
  bit cand_take = 0;

  always @(negedge clk) begin
    cand_take = monitors_on && cand_valid && cand_ready;
    if (!rst_n && cycle >= core_ready_stop) cand_mirror.stop(core_ready_stop);
    if (!cand_mirror.step(cycle, cand_ready, cand_take)) fail("cand_ready disagrees with the port register's fill");
    if (cand_take) begin
      if (rst_n && !regs.has_bank) fail("candidate beat accepted while the core holds no settings bank");
      intake.accept(cand_data);
      cand_error_log.push_back(intake.errors);
      cand_start_log.push_back(intake.candidate_start);
      cand_block_end_log.push_back(intake.block_done);
      if (intake.errors > 0) regs.count(CNT_CAND_ERRORS, intake.errors);
      if (intake.mb_start) on_macroblock_start();
      if (intake.candidate_done) regs.count(CNT_CANDIDATES);
      if (intake.block_done) on_block_done();
    end
  end

  always @(posedge clk) begin
    #(period_ns * SKEW);
    if (!rst_n) begin
      cand_valid = 0;
    end else if (!cand_valid || cand_take) begin
      if (cand_queue.size() > 0 && cycle >= cand_release_cycle && !stall_rng.chance(cand_gap_percent)) begin
        cand_valid = 1;
        cand_data = cand_queue.pop_front();
      end else begin
        cand_valid = 0;
      end
    end
    cand_take = 0;
  end

  // OUTPUT READY PATTERNS
  always @(posedge clk) begin
    #(period_ns * SKEW);
    lvl_ready = !lvl_ready_low && stall_rng.chance(lvl_ready_percent);
    rec_ready = !rec_ready_low && stall_rng.chance(rec_ready_percent);
  end

  // RESET DRIVERS
  // A sequence asks for a pulse at a sampling point. The pulse starts at the
  // next rising edge of the chosen AXI phase, a fraction of a cycle later.
  bit core_reset_request = 0;
  bit core_reset_odd = 0;
  real core_reset_fraction = 0.5;
  int core_reset_length = 0;
  bit core_reset_busy = 0;
  int core_reset_fall_cycle = 0;
  bit axil_reset_request = 0;
  bit axil_reset_odd = 0;
  real axil_reset_fraction = 0.5;
  int axil_reset_length = 0;
  bit axil_reset_busy = 0;

  always @(posedge clk) begin
    if (core_reset_request && axil_clk == core_reset_odd) begin
      core_reset_request = 0;
      #(period_ns * core_reset_fraction);
      rst_n = 0;
      core_reset_fall_cycle = cycle;

      // Test mode bypasses the synchronizer. In function mode the readies are
      // gated with the synchronized reset, so they are low in the cycle that
      // ends at R.
      core_reset_edge = cycle + (test_mode ? 1 : 3);
      core_ready_stop = test_mode ? core_reset_edge : core_reset_edge - 1;
      flush_streams();
      regs.core_reset();
      if (regs.has_bank) copy_bank();
      else bank_options = 0;
      #(period_ns * core_reset_length);
      rst_n = 1;
      core_reset_released();
      core_reset_busy = 0;
    end
  end

  always @(posedge clk) begin
    if (axil_reset_request && axil_clk == axil_reset_odd) begin
      axil_reset_request = 0;
      #(period_ns * axil_reset_fraction);
      axil_rst_n = 0;
      regs.axil_reset();
      #(2.0 * period_ns * axil_reset_length);
      axil_rst_n = 1;
      axil_reset_busy = 0;
    end
  end

  // AXI PIN DRIVER
  // Sequences set the next values at a sampling point and this process puts
  // them on the pins. Pins written from class methods directly were seen to
  // leave the design's combinational logic unevaluated in this simulator.
  logic [11:0] next_awaddr;
  logic next_awvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_wvalid;
  logic [11:0] next_araddr;
  logic next_arvalid;

  always @(posedge axil_clk) begin
    #(period_ns * SKEW);
    s_axil_awaddr = next_awaddr;
    s_axil_awvalid = next_awvalid;
    s_axil_wdata = next_wdata;
    s_axil_wstrb = next_wstrb;
    s_axil_wvalid = next_wvalid;
    s_axil_araddr = next_araddr;
    s_axil_arvalid = next_arvalid;
    s_axil_bready = stall_rng.chance(bready_percent);
    s_axil_rready = stall_rng.chance(rready_percent);
  end

  // Test mode is driven the same way.
  logic next_test_mode;

  always @(posedge clk) begin
    #(period_ns * SKEW);
    test_mode = next_test_mode;
  end

  // LEVEL SCOREBOARD
  always @(negedge clk) if (monitors_on) begin
    if (lvl_valid && lvl_queue.size() > 0 && lvl_index == 0 && !header_noted) begin
      header_noted = 1;
      lvl_queue[0].header_cycle = cycle;
      lvl_queue[0].header_idle = !lvl_valid_prev;
    end
    if (lvl_valid && lvl_ready) begin
      if (lvl_queue.size() == 0) begin
        fail($sformatf("unexpected level beat %08h", lvl_data));
      end else begin
        expected_block entry;
        bit any;
        entry = lvl_queue[0];
        evaluate(entry);
        restrict_choice(entry);
        any = 0;
        for (int k = 0; k < entry.option_count; k++) begin
          if (entry.possible[k]) begin
            if (lvl_data === entry.option[k].lvl_beat[lvl_index] && lvl_last === entry.option[k].lvl_last[lvl_index])
              any = 1;
            else
              entry.possible[k] = 0;
          end
        end
        if (!any) begin
          int k;
          for (int j = 0; j < entry.option_count; j++) entry.possible[j] = 1;
          restrict_choice(entry);
          k = first_possible(entry);
          fail($sformatf("level mismatch mb %0d block %0d beat %0d: expected %08h last %0d, got %08h last %0d (%s)",
                         entry.mb_serial, entry.block_index, lvl_index, entry.option[k].lvl_beat[lvl_index],
                         entry.option[k].lvl_last[lvl_index], lvl_data, lvl_last,
                         settings_text(entry.option_settings[k])));
        end
        settle_choice(entry);

        // The rate estimate's N and L of the winner against its trailer
        if (lvl_index == LEVEL_BEATS - 1) begin
          bit agrees;
          int k;
          agrees = 0;
          for (int j = 0; j < entry.option_count; j++) begin
            if (entry.possible[j] && lvl_data[6:0] == 7'(entry.option[j].estimated_count) &&
                lvl_data[13:8] == 6'(entry.option[j].estimated_last > 0 ? entry.option[j].estimated_last - 1 : 0))
              agrees = 1;
          end
          k = first_possible(entry);
          estimate_checked++;
          if (!agrees)
            fail($sformatf("mb %0d block %0d: trailer count %0d last %0d, estimate N %0d L %0d",
                           entry.mb_serial, entry.block_index, lvl_data[6:0], lvl_data[13:8],
                           entry.option[k].estimated_count, entry.option[k].estimated_last));
        end

        if (lvl_index == 0) begin
          block_edge_log.push_back(entry.header_cycle - 1);
          block_exact_log.push_back(level_port_free && entry.header_cycle == cycle && entry.option_count == 1);
          block_static_log.push_back(entry.option[0].is_static);
          block_bd_log.push_back(entry.option[0].form);
          header_cycles.push_back(entry.header_cycle);
          if (latency_checks && entry.header_idle) begin
            int decision;
            decision = entry.header_cycle - HEADER_OFFSET;
            fwd_checked++;
            if (decision < entry.last_beat_cycle + FWD_DEPTH)
              fail($sformatf("mb %0d block %0d decided %0d cycles after its last candidate beat, before FWD_DEPTH %0d",
                             entry.mb_serial, entry.block_index, decision - entry.last_beat_cycle, FWD_DEPTH));
            else if (prev_trailer_cycle + 3 <= entry.last_beat_cycle + FWD_DEPTH &&
                     decision > entry.last_beat_cycle + FWD_DEPTH + FWD_DEPTH_WAIT)
              fail($sformatf("mb %0d block %0d decided %0d cycles after its last candidate beat with the winner path free, FWD_DEPTH is %0d to %0d",
                             entry.mb_serial, entry.block_index, decision - entry.last_beat_cycle, FWD_DEPTH,
                             FWD_DEPTH + FWD_DEPTH_WAIT));
          end
        end

        lvl_index++;
        if (lvl_index == LEVEL_BEATS) begin
          lvl_index = 0;
          header_noted = 0;
          prev_trailer_cycle = cycle;
          level_blocks_done++;
          void'(lvl_queue.pop_front());
        end
      end
    end
    lvl_valid_prev = lvl_valid;
  end

  // RECONSTRUCTION SCOREBOARD AND LATENCY
  always @(negedge clk) if (monitors_on) begin
    if (rec_valid && rec_ready) begin
      if (rec_queue.size() == 0) begin
        fail($sformatf("unexpected reconstruction beat %08h", rec_data));
      end else begin
        expected_block entry;
        bit any;
        int length;
        entry = rec_queue[0];
        evaluate(entry);
        restrict_choice(entry);
        any = 0;
        for (int k = 0; k < entry.option_count; k++) begin
          if (entry.possible[k]) begin
            if (rec_index < entry.option[k].rec_beat.size() && rec_data === entry.option[k].rec_beat[rec_index] &&
                rec_last === entry.option[k].rec_last[rec_index] && rec_bg === entry.option[k].rec_bg[rec_index])
              any = 1;
            else
              entry.possible[k] = 0;
          end
        end
        if (!any) begin
          int k;
          for (int j = 0; j < entry.option_count; j++) entry.possible[j] = 1;
          restrict_choice(entry);
          k = first_possible(entry);
          if (rec_index < entry.option[k].rec_beat.size())
            fail($sformatf("reconstruction mismatch mb %0d block %0d beat %0d (form %0d, static %0d): expected %08h last %0d bg %0d, got %08h last %0d bg %0d",
                           entry.mb_serial, entry.block_index, rec_index, entry.option[k].form,
                           entry.option[k].is_static, entry.option[k].rec_beat[rec_index],
                           entry.option[k].rec_last[rec_index], entry.option[k].rec_bg[rec_index], rec_data, rec_last,
                           rec_bg));
          else
            fail($sformatf("extra reconstruction beat mb %0d block %0d", entry.mb_serial, entry.block_index));
        end
        settle_choice(entry);

        if (rec_index == 15 && latency_checks && entry.header_cycle >= 0 && entry.header_idle) begin
          int latency;
          latency = cycle - (entry.header_cycle - HEADER_OFFSET);
          latency_checked++;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("mb %0d block %0d: last reconstruction beat %0d cycles after the decision (limit %0d)",
                           entry.mb_serial, entry.block_index, latency, LATENCY_LIMIT));
        end

        length = entry.option[first_possible(entry)].rec_beat.size();
        rec_index++;
        if (rec_index >= length) begin
          rec_index = 0;
          blocks_done++;
          if (entry.block_index == BLOCKS_PER_MB - 1) begin
            mb_done_cycle[entry.mb_serial] = cycle;
            mbs_done++;
          end
          void'(rec_queue.pop_front());
        end
      end
    end
  end

  // PROTOCOL CHECKER
  logic src_held = 0;
  logic [64:0] src_held_value = '0;
  logic cand_held = 0;
  logic [71:0] cand_held_value = '0;
  logic rec_held = 0;
  logic [33:0] rec_held_value = '0;
  logic lvl_held = 0;
  logic [32:0] lvl_held_value = '0;
  logic b_held = 0;
  logic [1:0] b_held_value = '0;
  logic r_held = 0;
  logic [33:0] r_held_value = '0;

  always @(posedge clk) core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  always @(posedge axil_clk) axil_low_edges <= axil_rst_n ? 0 : axil_low_edges + 1;

  always @(negedge clk) if (monitors_on) begin
    if (!rst_n) begin
      src_held = 0;
      cand_held = 0;
      rec_held = 0;
      lvl_held = 0;
    end else begin
      if (rec_held && !rec_valid) fail("rec_valid dropped before rec_ready");
      if (rec_held && rec_valid && {rec_data, rec_last, rec_bg} !== rec_held_value)
        fail("reconstruction beat changed while waiting for rec_ready");
      if (lvl_held && !lvl_valid) fail("lvl_valid dropped before lvl_ready");
      if (lvl_held && lvl_valid && {lvl_data, lvl_last} !== lvl_held_value)
        fail("level beat changed while waiting for lvl_ready");
      if (src_held && (!src_valid || {src_data, src_last} !== src_held_value))
        fail("source beat withdrawn or changed before src_ready");
      if (cand_held && (!cand_valid || cand_data !== cand_held_value))
        fail("candidate beat withdrawn or changed before cand_ready");
      src_held = src_valid && !src_ready;
      src_held_value = {src_data, src_last};
      cand_held = cand_valid && !cand_ready;
      cand_held_value = cand_data;
      rec_held = rec_valid && !rec_ready;
      rec_held_value = {rec_data, rec_last, rec_bg};
      lvl_held = lvl_valid && !lvl_ready;
      lvl_held_value = {lvl_data, lvl_last};
    end

    // one edge of margin over the synchronizer and the port register
    if (core_low_edges > CORE_RESET_CYCLES && (src_ready || cand_ready || rec_valid || lvl_valid))
      fail("core stream port active while rst_n has been low for 5 cycles");

    // no beat taken at R, the second edge after the fall being the
    // synchronizer's last, or the first with it bypassed
    if (core_low_edges >= (test_mode ? 1 : 2) && (src_ready || cand_ready))
      fail("src_ready or cand_ready high in a cycle that ends at or after the edge where the core takes the reset");
  end

  always @(axil_sample) if (monitors_on) begin
    if (!axil_rst_n) begin
      b_held = 0;
      r_held = 0;
    end else begin
      if (b_held && !s_axil_bvalid) fail("bvalid dropped before bready");
      if (b_held && s_axil_bvalid && s_axil_bresp !== b_held_value) fail("bresp changed while waiting for bready");
      if (r_held && !s_axil_rvalid) fail("rvalid dropped before rready");
      if (r_held && s_axil_rvalid && {s_axil_rdata, s_axil_rresp} !== r_held_value)
        fail("read data changed while waiting for rready");
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail("write address and write data not accepted in the same cycle");
      b_held = s_axil_bvalid && !s_axil_bready;
      b_held_value = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_held_value = {s_axil_rdata, s_axil_rresp};
    end

    if (axil_low_edges > AXIL_RESET_CYCLES &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI port active while axil_rst_n has been low for 5 cycles");

    // no request taken at the edge where the AXI domain takes the reset
    if (axil_low_edges >= (test_mode ? 1 : 2) && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI ready high in a cycle that ends at or after the edge where the AXI domain takes the reset");
  end

  // AXI DRIVER
  logic [1:0] last_bresp = 0;

  // RESETS
  function automatic void flush_streams();
    src_queue.delete();
    cand_queue.delete();
  endfunction

  function automatic void core_reset_released();
    src_mirror.start();
    cand_mirror.start();
    level_port_free = 0;
    lvl_queue.delete();
    rec_queue.delete();
    lvl_index = 0;
    rec_index = 0;
    header_noted = 0;
    prev_trailer_cycle = -1000;
    intake.reset();
    source.reset();
  endfunction

  // STIMULUS
  class macroblock_plan;
    macroblock_source samples;
    logic [71:0] beats [$];
  endclass

  // FEEDER STATE
  bit feeding = 0;
  int feed_low = 4;
  int feed_high = 4;

  // Keeps an asynchronous reset edge off the drive and sample instants.
  function automatic real away_from_sampling(real fraction);
    if (fraction < SKEW + 0.05) return SKEW + 0.05;
    if (fraction > 0.45 && fraction < 0.55) return fraction < 0.5 ? 0.45 : 0.55;
    if (fraction > 0.95) return 0.95;
    return fraction;
  endfunction

  // STATISTICS
  function automatic void report_stats();
    $display("stats: blocks %0d, ordinary wins %0d, difference wins %0d, static %0d/%0d, winner index %0d %0d %0d %0d %0d, most nonzero levels %0d",
             blocks_done, wins_form[0], wins_form[1], static_wins[0], static_wins[1], wins_index[0], wins_index[1],
             wins_index[2], wins_index[3], wins_index[4], max_nonzero);
    $display("estimate: N and L checked against %0d level trailers", estimate_checked);
    if (latency_checked > 0)
      $display("latency: %0d blocks checked, worst %0d cycles from decision to last reconstruction beat", latency_checked,
               latency_max);
  endfunction

  // SEQUENCES
  // Tasks live in a class so that the simulator compiles each once instead
  // of expanding it at every call.
  class sequencer;

    // STIMULUS
    function automatic int noise(int amplitude);
      if (amplitude <= 0) return 0;
      return rng.range(-amplitude, amplitude);
    endfunction

    function automatic macroblock_source make_source(int static_percent);
      macroblock_source m;
      m = new();
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        int style;
        int base;
        int gx;
        int gy;
        int texture;
        bit still;
        style = rng.range(0, 9);
        base = rng.range(20, 235);
        gx = rng.range(-7, 7);
        gy = rng.range(-7, 7);
        texture = (style < 3) ? 2 : ((style < 8) ? 12 : 60);
        still = rng.chance(static_percent);
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            m.orig[b][i][j] = clip8(base + gx * (j - 4) + gy * (i - 4) + noise(texture));
            if (still) m.bg[b][i][j] = clip8(m.orig[b][i][j] + noise(2));
            else if (style % 2 == 0) m.bg[b][i][j] = clip8(m.orig[b][i][j] + noise(40));
            else m.bg[b][i][j] = rng.range(0, 255);
          end
        end
      end
      return m;
    endfunction

    function automatic candidate make_candidate(macroblock_source m, int b, int ord_noise, int bd_noise);
      candidate c;
      c = new();
      c.mode = rng.range(0, 15);
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          c.pred_ord[i][j] = clip8(m.orig[b][i][j] + noise(ord_noise));
          c.pred_bd[i][j] = clip8(m.orig[b][i][j] - m.bg[b][i][j] + 128 + noise(bd_noise));
        end
      end
      return c;
    endfunction

    function automatic int pick_noise();
      case (rng.range(0, 7))
        0: return 0;
        1: return 1;
        2: return 3;
        3: return 6;
        4: return 12;
        5: return 25;
        6: return 50;
        default: return 100;
      endcase
    endfunction

    // Mixes plain candidates with exact ties: a repeated candidate, and a
    // difference prediction that gives the same residual as the ordinary one.
    function automatic candidate random_candidate(macroblock_source m, int b, candidate previous);
      candidate c;
      int kind;
      kind = rng.range(0, 9);
      if (kind == 0 && previous != null) begin
        c = new();
        c.mode = rng.range(0, 15);
        c.pred_ord = previous.pred_ord;
        c.pred_bd = previous.pred_bd;
        return c;
      end
      c = make_candidate(m, b, pick_noise(), pick_noise());
      if (kind == 1) begin
        bit fits;
        fits = 1;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            int q;
            q = c.pred_ord[i][j] - m.bg[b][i][j] + 128;
            if (q < 0 || q > 255) fits = 0;
          end
        end
        if (fits) begin
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) c.pred_bd[i][j] = c.pred_ord[i][j] - m.bg[b][i][j] + 128;
          end
        end
      end
      return c;
    endfunction

    function automatic settings_t random_settings();
      settings_t s;
      s.qp = rng.range(0, 63);
      s.lambda = rng.range(0, 80);
      s.rate_w_count = rng.range(0, 255);
      s.rate_w_last = rng.range(0, 255);
      s.static_sad = rng.range(0, 9) < 3 ? rng.range(0, 16383) : rng.range(0, 400);
      s.bg_shift = rng.range(0, 7);
      return s;
    endfunction

    function automatic settings_t typical_settings();
      settings_t s;
      s.qp = 28;
      s.lambda = 12;
      s.rate_w_count = 30;
      s.rate_w_last = 6;
      s.static_sad = 160;
      s.bg_shift = 2;
      return s;
    endfunction

    function automatic void push_source(macroblock_source m);
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        for (int k = 0; k < BEATS_PER_BLOCK; k++) begin
          source_beat_t beat;
          beat.data = {reference::pack_row_beat(m.bg[b], k), reference::pack_row_beat(m.orig[b], k)};
          beat.last = (b == BLOCKS_PER_MB - 1 && k == BEATS_PER_BLOCK - 1);
          src_queue.push_back(beat);
        end
      end
    endfunction

    // Tags on the other beats carry random bits, which the block must ignore.
    function automatic logic [71:0] candidate_beat(candidate c, int k, bit last, bit mb_start);
      logic [71:0] d;
      d[31:0] = reference::pack_row_beat(c.pred_ord, k);
      d[63:32] = reference::pack_row_beat(c.pred_bd, k);
      if (k == 0) d[71:64] = {2'b00, mb_start, last, 4'(c.mode)};
      else d[71:64] = 8'(rng.next());
      return d;
    endfunction

    function automatic void push_candidate(candidate c, bit last, bit mb_start);
      for (int k = 0; k < BEATS_PER_BLOCK; k++) cand_queue.push_back(candidate_beat(c, k, last, mb_start));
    endfunction

    function automatic void plan_candidate(macroblock_plan plan, candidate c, bit last, bit mb_start);
      for (int k = 0; k < BEATS_PER_BLOCK; k++) plan.beats.push_back(candidate_beat(c, k, last, mb_start));
    endfunction

    function automatic void push_plan(macroblock_plan plan);
      push_source(plan.samples);
      foreach (plan.beats[k]) cand_queue.push_back(plan.beats[k]);
    endfunction

    function automatic void push_candidates(macroblock_source m, int count_low, int count_high);
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        int count;
        candidate previous;
        previous = null;
        count = rng.range(count_low, count_high);
        for (int k = 0; k < count; k++) begin
          candidate c;
          c = random_candidate(m, b, previous);
          push_candidate(c, k == count - 1, b == 0 && k == 0);
          previous = c;
        end
      end
    endfunction

    function automatic void push_macroblock(int count_low, int count_high, int static_percent);
      macroblock_source m;
      m = make_source(static_percent);
      push_source(m);
      push_candidates(m, count_low, count_high);
    endfunction

    function automatic void push_bad_sources(int count);
      for (int k = 0; k < count; k++) begin
        source_beat_t beat;
        beat.data = {rng.next(), rng.next()};
        beat.last = 1;
        src_queue.push_back(beat);
      end
    endfunction

    // AXI SEQUENCES
    task automatic axil_wait();
      @(axil_sample);
    endtask

    // A write that the model takes may load the first bank at once.
    function automatic void model_write(logic [11:0] addr, logic [31:0] data);
      bit had_bank;
      had_bank = regs.has_bank;
      regs.write(addr, data);
      if (!had_bank && regs.has_bank) copy_bank();
    endfunction

    // Checks the response against the register model. Where the copy may be
    // in progress either answer is taken and the model follows the design.
    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      logic [1:0] predicted;
      bit open;
      axil_wait();
      next_awaddr = addr;
      next_wdata = data;
      next_wstrb = strb;
      next_awvalid = 1;
      next_wvalid = 1;
      do axil_wait(); while (!s_axil_awready && !s_axil_wready);

      predicted = regs.write_response(addr, strb);
      open = (predicted == RESP_OKAY) && (addr == ADDR_CTRL || register_model::is_settings(addr)) &&
             (cycle - last_copy_cycle <= RACE_WINDOW);
      if (!open && predicted == RESP_OKAY) model_write(addr, data);
      next_awvalid = 0;
      next_wvalid = 0;

      do axil_wait(); while (!(s_axil_bvalid && s_axil_bready));
      last_bresp = s_axil_bresp;
      if (open) begin
        if (s_axil_bresp == RESP_OKAY) model_write(addr, data);
        else if (s_axil_bresp != RESP_SLVERR) fail($sformatf("write %03h: bad response %0d", addr, s_axil_bresp));
      end else if (s_axil_bresp != predicted) begin
        fail($sformatf("write %03h data %08h strb %b: response %0d, expected %0d (APPLY %0d)", addr, data, strb,
                       s_axil_bresp, predicted, regs.apply));
      end
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      axil_wait();
      next_araddr = addr;
      next_arvalid = 1;
      do axil_wait(); while (!s_axil_arready);
      next_arvalid = 0;
      do axil_wait(); while (!(s_axil_rvalid && s_axil_rready));
      data = s_axil_rdata;
      resp = s_axil_rresp;
    endtask

    task automatic reg_check(input logic [11:0] addr, input logic [31:0] mask = 32'hFFFF_FFFF,
                             input bit core_in_reset = 0);
      logic [31:0] data;
      logic [1:0] resp;
      logic [31:0] expected;
      axi_read(addr, data, resp);
      expected = regs.read_value(addr, core_in_reset);
      if (resp != regs.read_response(addr))
        fail($sformatf("read %03h: response %0d, expected %0d", addr, resp, regs.read_response(addr)));
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read %03h: got %08h, expected %08h (mask %08h)", addr, data, expected, mask));
    endtask

    task automatic write_settings(settings_t s);
      reg_write(ADDR_QP, 32'(s.qp));
      reg_write(ADDR_LAMBDA, 32'(s.lambda));
      reg_write(ADDR_RATE_WEIGHTS, {16'h0, 8'(s.rate_w_last), 8'(s.rate_w_count)});
      reg_write(ADDR_STATIC_SAD, 32'(s.static_sad));
      reg_write(ADDR_BG_SHIFT, 32'(s.bg_shift));
    endtask

    // Sets APPLY. Without a bank the core copies at once, and the window
    // behind the copy is waited out so that later writes are exact.
    task automatic apply_settings();
      bit immediate;
      immediate = !regs.has_bank;
      reg_write(ADDR_CTRL, 32'h1);
      if (immediate) repeat (RACE_WINDOW + 2) @(posedge clk);
    endtask

    task automatic check_counters();
      if (!counters_known) return;
      reg_check(ADDR_BLOCKS);
      reg_check(ADDR_CANDIDATES);
      reg_check(ADDR_STATIC_BLOCKS);
      reg_check(ADDR_BD_WINS);
      reg_check(ADDR_SRC_ERRORS);
      reg_check(ADDR_CAND_ERRORS);
    endtask

    task automatic clear_counters();
      reg_write(ADDR_BLOCKS, 0);
      reg_write(ADDR_CANDIDATES, 0);
      reg_write(ADDR_STATIC_BLOCKS, 0);
      reg_write(ADDR_BD_WINS, 0);
      reg_write(ADDR_SRC_ERRORS, 0);
      reg_write(ADDR_CAND_ERRORS, 0);
      counters_known = 1;
    endtask

    // Asserts rst_n at a point inside a core cycle, so that either phase of
    // the AXI clock and any offset from the edge can be chosen.
    task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES, real fraction = 0.5, bit axil_odd = 0);
      @(negedge clk);
      core_reset_length = cycles;
      core_reset_fraction = away_from_sampling(fraction);
      core_reset_odd = axil_odd;
      core_reset_busy = 1;
      core_reset_request = 1;
      while (core_reset_busy) @(negedge clk);
    endtask

    task automatic axil_reset_pulse(int cycles = AXIL_RESET_CYCLES, real fraction = 0.5, bit odd = 0);
      @(negedge clk);
      axil_reset_length = cycles;
      axil_reset_fraction = away_from_sampling(fraction);
      axil_reset_odd = odd;
      axil_reset_busy = 1;
      axil_reset_request = 1;
      while (axil_reset_busy) @(negedge clk);
    endtask

    task automatic bring_up(settings_t s);
      repeat (12) @(posedge clk);
      fork
        core_reset_pulse(1, 0.3, 0);
        axil_reset_pulse(1, 0.3, 0);
      join
      regs.core_reset_seen = 0;
      repeat (8) @(posedge clk);
      write_settings(s);
      apply_settings();
    endtask

    // Keeps whole macroblocks queued, so a flush at a core reset is followed
    // by a stream that restarts at a macroblock start.
    task automatic feeder();
      while (feeding) begin
        if (cand_queue.size() < 400) push_macroblock(feed_low, feed_high, 25);
        @(posedge clk);
      end
    endtask

    task automatic start_feeding(int count_low, int count_high);
      feed_low = count_low;
      feed_high = count_high;
      feeding = 1;
      fork
        feeder();
      join_none
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_idle(int settle = 40);
      int start;
      feeding = 0;
      start = cycle;
      forever begin
        @(posedge clk);
        if (src_queue.size() == 0 && cand_queue.size() == 0 && !src_valid && !cand_valid && lvl_queue.size() == 0 &&
            rec_queue.size() == 0)
          break;
        if (cycle - start > IDLE_TIMEOUT)
          fatal($sformatf("no progress for %0d cycles: %0d source and %0d candidate beats queued, %0d level and %0d reconstruction blocks outstanding",
                          IDLE_TIMEOUT, src_queue.size(), cand_queue.size(), lvl_queue.size(), rec_queue.size()));
      end
      repeat (settle) @(posedge clk);
    endtask

    task automatic wait_until_block(int serial, int block);
      int start;
      start = cycle;
      while (!(mb_serial > serial || (mb_serial == serial && intake.block >= block && intake.aligned))) begin
        @(posedge clk);
        if (cycle - start > IDLE_TIMEOUT) fatal($sformatf("stream did not reach mb %0d block %0d", serial, block));
      end
    endtask

    task automatic wait_apply_taken();
      int start;
      start = cycle;
      while (regs.apply || cycle - last_copy_cycle <= RACE_WINDOW) begin
        @(posedge clk);
        if (cycle - start > IDLE_TIMEOUT) fatal("APPLY was never taken");
      end
    endtask

    // Macroblock j of the plan runs with settings j: each set is written and
    // applied while the previous macroblock is at block 1 or later.
    task automatic run_plan(macroblock_plan plans [$], settings_t plan_settings [$]);
      int first;
      write_settings(plan_settings[0]);
      apply_settings();
      first = mb_serial + 1;
      foreach (plans[k]) push_plan(plans[k]);
      for (int j = 1; j < plans.size(); j++) begin
        wait_until_block(first + j - 1, 1);
        write_settings(plan_settings[j]);
        apply_settings();
        wait_apply_taken();
        if (mb_serial != first + j) fail($sformatf("settings %0d reached macroblock %0d", j, mb_serial - first));
      end
      wait_idle();
    endtask

    task automatic test_workload();
      int count;
      real mean;
      int first;
      int last;
      bring_up(typical_settings());
      latency_checks = 1;
      for (int m = 0; m < 14; m++) push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      count = header_cycles.size();
      if (count != 84) fail($sformatf("%0d blocks decided, expected 84", count));
      first = 12;
      last = count - 7;
      mean = real'(header_cycles[last] - header_cycles[first]) / real'(last - first);
      $display("FIGURE block_cycles %0.2f", mean);
      if (mean > BLOCK_CYCLES_LIMIT) fail($sformatf("block_cycles %0.2f above %0.1f", mean, BLOCK_CYCLES_LIMIT));
      if (wins_form[0] == 0 || wins_form[1] == 0 || wins_index[1] + wins_index[2] + wins_index[3] == 0)
        fail("workload did not exercise both forms and later candidates");
      if (fwd_checked == 0 || latency_checked == 0) fail("no block was timed");
      check_counters();
    endtask

    task automatic test_turnaround();
      macroblock_source sources [5];
      int worst;
      bring_up(typical_settings());
      latency_checks = 1;
      for (int m = 0; m < 5; m++) begin
        sources[m] = make_source(0);
        push_source(sources[m]);
      end
      worst = 0;
      for (int m = 0; m < 5; m++) begin
        int serial;
        int turnaround;
        int start;
        serial = mb_serial + 1;
        push_candidates(sources[m], CANDIDATE_LIMIT, CANDIDATE_LIMIT);
        start = cycle;
        while (mbs_done < m + 1) begin
          @(posedge clk);
          if (cycle - start > IDLE_TIMEOUT) fatal("macroblock never finished");
        end
        turnaround = mb_done_cycle[serial] - mb_first_cycle[serial];
        $display("macroblock %0d turnaround %0d cycles", serial, turnaround);
        if (turnaround > worst) worst = turnaround;
        if (turnaround > TURNAROUND_LIMIT)
          fail($sformatf("macroblock %0d turnaround %0d cycles, limit %0d", serial, turnaround, TURNAROUND_LIMIT));
      end
      $display("FIGURE mb_turnaround_cycles %0d", worst);
      wait_idle();
      check_counters();
    endtask

    // A write just behind a copy may still find APPLY set, so it is repeated
    // until the register file takes it.
    task automatic write_until_taken(logic [11:0] addr, logic [31:0] data);
      int tries;
      tries = 0;
      do begin
        reg_write(addr, data);
        tries++;
        if (tries > 8) fatal($sformatf("write %03h refused %0d times", addr, tries));
      end while (last_bresp != RESP_OKAY);
    endtask

    task automatic wait_copy_seen();
      logic [31:0] data;
      logic [1:0] resp;
      int start;
      start = cycle;
      do begin
        axi_read(ADDR_CTRL, data, resp);
        if (cycle - start > IDLE_TIMEOUT) fatal("APPLY never cleared");
      end while (data[0]);
    endtask

    // DR-24: APPLY is set again at once behind the copy for macroblock B, so
    // it is pending when macroblock C starts, while the bank of macroblock A
    // may still serve A's last block in the winner path. One-candidate static
    // blocks and stalls on the output ports keep that block late. C must take
    // the new settings, whether the intake has to wait for A's bank or not.
    task automatic check_apply_busy();
      settings_t s;
      s = typical_settings();
      s.static_sad = 16383;
      write_settings(s);
      apply_settings();
      latency_checks = 1;
      for (int round = 0; round < 8; round++) begin
        int serial;
        int qp;
        serial = mb_serial + 1;
        rec_ready_percent = (round % 4 == 0) ? 100 : ((round % 4 == 1) ? 50 : ((round % 4 == 2) ? 25 : 10));
        lvl_ready_percent = (round < 4) ? 100 : 80;
        latency_checks = (rec_ready_percent == 100 && lvl_ready_percent == 100);
        for (int m = 0; m < 4; m++) push_macroblock(1, 1, (round % 2) ? 100 : 0);

        // macroblock B loads the first set
        wait_until_block(serial, 1);
        s = random_settings();
        s.static_sad = (round % 2) ? 16383 : s.static_sad;
        write_settings(s);
        reg_write(ADDR_CTRL, 32'h1);
        while (regs.apply) @(posedge clk);
        if (mb_serial != serial + 1) fail($sformatf("first set reached macroblock %0d of 4", mb_serial - serial));

        // The intake may hold B's first beat while A's blocks enter the
        // winner path, so CTRL is read until the copy has happened.
        wait_copy_seen();

        // macroblock C loads the second
        qp = (s.qp + 19 + round) % 64;
        write_until_taken(ADDR_QP, 32'(qp));
        write_until_taken(ADDR_CTRL, 32'h1);
        if (mb_serial != serial + 1) fail("second APPLY set after macroblock C started");
        wait_apply_taken();
        if (mb_serial != serial + 2) fail($sformatf("second set reached macroblock %0d of 4", mb_serial - serial));

        // The stall has served once C holds its bank, so the rest drains at
        // full rate.
        rec_ready_percent = 100;
        lvl_ready_percent = 100;
        wait_idle();
      end
      rec_ready_percent = 100;
      lvl_ready_percent = 100;
      check_counters();
    endtask

    // DR-02: one-candidate blocks back to back
    task automatic test_single();
      settings_t s;
      s = typical_settings();
      s.static_sad = 300;
      bring_up(s);
      latency_checks = 1;
      for (int m = 0; m < 8; m++) push_macroblock(1, 1, 30);
      wait_until_block(2, 1);
      s = random_settings();
      write_settings(s);
      apply_settings();
      wait_idle();
      $display("FIGURE max_latency_cycles %0d", latency_max);
      if (latency_checked < 40) fail($sformatf("only %0d blocks had their latency checked", latency_checked));
      check_counters();
    endtask

    // DR-02 and slot release: the reconstruction port stalls while later
    // source beats wait to take the slot of the stalled macroblock.
    task automatic test_backpressure();
      macroblock_source m;
      int bd_before;
      bring_up(typical_settings());
      lvl_ready_percent = 60;
      rec_ready_percent = 70;
      src_gap_percent = 30;
      cand_gap_percent = 20;
      for (int k = 0; k < 4; k++) push_macroblock(1, CANDIDATE_LIMIT, 25);
      wait_idle();
      src_gap_percent = 0;
      cand_gap_percent = 0;

      lvl_ready_percent = 100;
      rec_ready_percent = 100;
      for (int k = 0; k < 3; k++) push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_until_block(mb_serial + 1, 2);
      lvl_ready_low = 1;
      wait_cycles(400);
      lvl_ready_low = 0;
      wait_cycles(150);
      rec_ready_low = 1;
      wait_cycles(300);
      rec_ready_low = 0;
      wait_cycles(100);
      lvl_ready_low = 1;
      rec_ready_low = 1;
      wait_cycles(250);
      lvl_ready_low = 0;
      rec_ready_low = 0;
      wait_idle();

      // Difference winners everywhere, with fresh backgrounds in every
      // macroblock, so a slot reused too early shows in the reconstruction.
      bd_before = wins_form[1];
      for (int round = 0; round < 3; round++) begin
        int serial;
        serial = mb_serial + 1;
        for (int k = 0; k < 3; k++) begin
          m = make_source(0);
          for (int b = 0; b < BLOCKS_PER_MB; b++) begin
            for (int i = 0; i < 8; i++) begin
              for (int j = 0; j < 8; j++) m.bg[b][i][j] = clip8(m.orig[b][i][j] + noise(90));
            end
          end
          push_source(m);
          for (int b = 0; b < BLOCKS_PER_MB; b++) begin
            for (int c = 0; c < CANDIDATE_LIMIT; c++) begin
              candidate cand;
              cand = make_candidate(m, b, 30, c == CANDIDATE_LIMIT / 2 ? 0 : 20);
              push_candidate(cand, c == CANDIDATE_LIMIT - 1, b == 0 && c == 0);
            end
          end
        end
        if (round == 1) begin
          // Cr decided late: the stall starts while its candidates arrive
          wait_until_block(serial, 5);
        end else begin
          // Cr decided, Cb fully returned, no Cr beat out yet
          while (!(rec_queue.size() > 0 && rec_queue[0].mb_serial == serial && rec_queue[0].block_index == 5))
            @(negedge clk);
          wait_cycles(round * 5);
        end
        rec_ready_low = 1;
        wait_cycles(150 + 30 * round);
        rec_ready_low = 0;
        wait_idle();
      end
      if (wins_form[1] - bd_before != 54)
        fail($sformatf("%0d of 54 stalled blocks won by the difference form", wins_form[1] - bd_before));

      lvl_ready_percent = 50;
      rec_ready_percent = 40;
      src_gap_percent = 10;
      cand_gap_percent = 40;
      for (int k = 0; k < 3; k++) push_macroblock(1, CANDIDATE_LIMIT, 30);
      wait_idle();
      check_counters();
    endtask

    // DR-03 and DR-24: settings banks, and APPLY refused until the copy
    task automatic test_settings();
      settings_t s;
      int refused;
      int taken;
      bring_up(typical_settings());
      latency_checks = 1;
      start_feeding(CANDIDATE_LIMIT, CANDIDATE_LIMIT);

      // new settings between macroblocks
      for (int k = 0; k < 2; k++) begin
        wait_until_block(mb_serial, 1);
        s = random_settings();
        write_settings(s);
        apply_settings();
        reg_check(ADDR_CTRL);
        reg_write(ADDR_QP, 32'(s.qp ^ 1));
        reg_write(ADDR_LAMBDA, 32'(s.lambda + 1));
        reg_write(ADDR_CTRL, 32'h1);
        reg_write(ADDR_CTRL, 32'h0);
        reg_check(ADDR_QP);
        reg_check(ADDR_LAMBDA);
        wait_apply_taken();
        reg_check(ADDR_CTRL);
      end

      // writes straddling a boundary without APPLY
      wait_until_block(mb_serial, 4);
      s = random_settings();
      reg_write(ADDR_QP, 32'(s.qp));
      reg_write(ADDR_LAMBDA, 32'(s.lambda));
      wait_until_block(mb_serial + 1, 1);
      reg_write(ADDR_RATE_WEIGHTS, {16'h0, 8'(s.rate_w_last), 8'(s.rate_w_count)});
      reg_write(ADDR_STATIC_SAD, 32'(s.static_sad));
      reg_write(ADDR_BG_SHIFT, 32'(s.bg_shift));
      wait_until_block(mb_serial, 3);
      apply_settings();
      wait_apply_taken();

      // APPLY requests across the copy
      refused = 0;
      taken = 0;
      for (int k = 0; k < 3; k++) begin
        int serial;
        wait_until_block(mb_serial, 1);
        s = random_settings();
        write_settings(s);
        apply_settings();
        serial = mb_serial;
        wait_until_block(serial, 5);
        wait_cycles(24 + 2 * k + (k % 2));
        while (mb_serial == serial || cycle - last_copy_cycle <= RACE_WINDOW + 4) begin
          reg_write(ADDR_CTRL, 32'h1);
          if (last_bresp == RESP_SLVERR) refused++;
          else taken++;
        end
        reg_check(ADDR_CTRL);
        wait_apply_taken();
        reg_check(ADDR_CTRL);
      end
      $display("APPLY requests around the copy: %0d refused, %0d taken", refused, taken);
      if (refused == 0 || taken != 3) fail("APPLY requests did not straddle the copy");

      wait_idle();
      check_counters();

      check_apply_busy();
    endtask

    // DR-05 and DR-06: core reset alone, banks cleared until APPLY
    task automatic test_core_reset();
      settings_t s;
      s = typical_settings();
      bring_up(s);
      latency_checks = 1;
      start_feeding(CANDIDATE_LIMIT, CANDIDATE_LIMIT);

      for (int round = 0; round < 6; round++) begin
        int serial;
        serial = mb_serial + 1;
        reg_write(ADDR_QP, 32'((s.qp + 7 * (round + 1)) % 64));
        case (round % 3)
          0: begin
            wait_until_block(serial, 2);
            while (intake.beat != 6) @(posedge clk);
          end
          1: begin
            wait_until_block(serial, 3);
            while (intake.beat != 0) @(posedge clk);
          end
          default: begin
            int start;
            start = level_blocks_done;
            while (level_blocks_done < start + 2 || lvl_index != 5) @(posedge clk);
          end
        endcase

        counters_known = 0;
        fork
          core_reset_pulse(round == 4 ? 24 : CORE_RESET_CYCLES, 0.15 + 0.13 * round, round % 2);
          begin
            reg_write(ADDR_STATIC_SAD, 32'(100 * round));
            if (round == 2) apply_settings();
          end
        join

        if (round == 2) begin
          // APPLY written during the reset: the core copies once it is out
          reg_check(ADDR_STATUS, 32'h0000_0006);
        end else begin
          // streams restart at once while the core waits for APPLY
          reg_check(ADDR_STATUS, 32'h0000_0006);
          reg_check(ADDR_CTRL);
          reg_check(ADDR_QP);
          reg_check(ADDR_STATIC_SAD);
          wait_cycles(60);
          if (!cand_valid) fail("no candidate waiting after the core reset");
          reg_write(ADDR_STATUS, 32'h2);
          reg_check(ADDR_STATUS, 32'h0000_0007);
          apply_settings();
        end
        wait_cycles(200);
      end
      wait_idle();

      // long reset, accesses inside it; nothing in the AXI domain changes
      clear_counters();
      push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      check_counters();
      fork
        core_reset_pulse(40, 0.4, 1);
        begin
          wait_cycles(12);
          reg_check(ADDR_STATUS, 32'h0000_0007, 1);
          check_counters();
          reg_write(ADDR_LAMBDA, 32'h55);
          reg_check(ADDR_LAMBDA);
        end
      join
      reg_check(ADDR_STATUS, 32'h0000_0006);
      check_counters();
      reg_write(ADDR_STATUS, 32'h2);
      reg_check(ADDR_STATUS, 32'h0000_0007);
      apply_settings();
      push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      check_counters();

      reset_against_events();
      reset_against_traffic();
      push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      check_counters();
    endtask

    // DR-25: an event at edge t is handed over at the next rising axil_clk
    // edge A with A - 2 <= t <= A - 1, and reaches its counter when
    // A + 2 <= R, where R is the third rising clk edge after rst_n falls.
    // Rising axil_clk edges are the odd values of cycle.
    function automatic bit counted_at(int event_edge, int reset_edge);
      int handover;
      handover = (event_edge % 2 == 0) ? event_edge + 1 : event_edge + 2;
      return handover + 2 <= reset_edge;
    endfunction

    // Events whose edge lies just inside or just outside the cut, by kind
    localparam string EVENT_KINDS [4] = '{"source error", "candidate error", "candidate", "block"};
    int cut_inside [4] = '{default: 0};
    int cut_outside [4] = '{default: 0};

    function automatic void note_cut(int kind, int event_edge, int reset_edge);
      if (counted_at(event_edge, reset_edge) && !counted_at(event_edge + 1, reset_edge)) cut_inside[kind]++;
      if (!counted_at(event_edge, reset_edge) && counted_at(event_edge - 1, reset_edge)) cut_outside[kind]++;
    endfunction

    // Events of the beats logged from index first on that reach their counter.
    function automatic int beat_events_counted(port_mirror port, int events [$], int first, int reset_edge, int kind,
                                               string name);
      int count;
      count = 0;
      for (int j = first; j < events.size(); j++) begin
        if (events[j] == 0) continue;
        if (port.take_last[j] != NEVER && counted_at(port.take_last[j], reset_edge)) begin
          count += events[j];
        end else if (counted_at(port.take_first[j], reset_edge)) begin
          fatal($sformatf("%s: beat %0d was taken between edges %0d and %0d, too loosely known for a reset at %0d",
                          name, j - first, port.take_first[j], port.take_last[j], reset_edge));
        end
        if (port.take_first[j] == port.take_last[j]) note_cut(kind, port.take_first[j], reset_edge);
      end
      return count;
    endfunction

    // Decided, static and difference-form blocks from header first on.
    function automatic void block_events_counted(int first, int reset_edge, output int blocks, output int statics,
                                                 output int differences);
      blocks = 0;
      statics = 0;
      differences = 0;
      for (int j = first; j < block_edge_log.size(); j++) begin
        if (!block_exact_log[j]) fatal($sformatf("header %0d left the level port late, so its edge is not known", j));
        note_cut(3, block_edge_log[j], reset_edge);
        if (!counted_at(block_edge_log[j], reset_edge)) continue;
        blocks++;
        statics += block_static_log[j];
        differences += block_bd_log[j];
      end
    endfunction

    task automatic expect_counter(logic [11:0] addr, int index, longint unsigned expected, int reset_edge);
      logic [31:0] value;
      logic [1:0] resp;
      axi_read(addr, value, resp);
      if (value != 32'(expected))
        fail($sformatf("counter %03h is %0d after a core reset at edge %0d, expected %0d", addr, value, reset_edge,
                       expected));
      regs.counter[index] = 32'(expected);
    endtask

    // Reads all six counters against the events counted before the reset,
    // on top of what they held when the logs were marked.
    task automatic expect_counters(longint unsigned base [6], int src_first, int cand_first, int block_first,
                                   int reset_edge);
      int blocks;
      int statics;
      int differences;
      block_events_counted(block_first, reset_edge, blocks, statics, differences);
      expect_counter(ADDR_SRC_ERRORS, CNT_SRC_ERRORS,
                     base[CNT_SRC_ERRORS] + beat_events_counted(src_mirror, src_error_log, src_first, reset_edge, 0,
                                                                "source"), reset_edge);
      expect_counter(ADDR_CAND_ERRORS, CNT_CAND_ERRORS,
                     base[CNT_CAND_ERRORS] + beat_events_counted(cand_mirror, cand_error_log, cand_first, reset_edge,
                                                                 1, "candidate"), reset_edge);
      expect_counter(ADDR_CANDIDATES, CNT_CANDIDATES,
                     base[CNT_CANDIDATES] + beat_events_counted(cand_mirror, cand_start_log, cand_first, reset_edge,
                                                                2, "candidate"), reset_edge);
      expect_counter(ADDR_BLOCKS, CNT_BLOCKS, base[CNT_BLOCKS] + blocks, reset_edge);
      expect_counter(ADDR_STATIC_BLOCKS, CNT_STATIC_BLOCKS, base[CNT_STATIC_BLOCKS] + statics, reset_edge);
      expect_counter(ADDR_BD_WINS, CNT_BD_WINS, base[CNT_BD_WINS] + differences, reset_edge);
      counters_known = 1;
    endtask

    task automatic reset_against_events();
      for (int k = 0; k < 8; k++) begin
        longint unsigned base [6];
        int src_first;
        int cand_first;
        int block_first;
        core_reset_pulse(CORE_RESET_CYCLES, 0.5, 0);
        apply_settings();
        wait_cycles(8);

        // bad source beats and unaligned candidate beats, one of each a cycle
        base = regs.counter;
        src_first = src_error_log.size();
        cand_first = cand_error_log.size();
        block_first = block_edge_log.size();
        push_bad_sources(60);
        for (int j = 0; j < 60; j++) begin
          logic [71:0] junk;
          junk = {8'(rng.next()), rng.next(), rng.next()};
          junk[69] = 0;
          cand_queue.push_back(junk);
        end
        while (src_error_log.size() < src_first + 20) @(posedge clk);
        wait_cycles(k % 4);
        core_reset_pulse(CORE_RESET_CYCLES, 0.15 + 0.1 * k, k / 4);
        wait_cycles(20);
        expect_counters(base, src_first, cand_first, block_first, core_reset_edge);
      end
      apply_settings();
    endtask

    // Waits for the count-th candidate beat from log index first on that
    // starts a candidate, or with block_end set, that ends a block.
    task automatic wait_for_beat(bit block_end, int first, int count, output int index);
      int seen;
      int scanned;
      int start;
      seen = 0;
      scanned = first;
      start = cycle;
      forever begin
        while (scanned < cand_start_log.size()) begin
          if (block_end ? cand_block_end_log[scanned] : cand_start_log[scanned]) begin
            seen++;
            if (seen == count) begin
              index = scanned;
              return;
            end
          end
          scanned++;
        end
        @(negedge clk);
        #(period_ns * SKEW);
        if (cycle - start > IDLE_TIMEOUT) fatal("the candidate stream stopped before the reset's trigger");
      end
    endtask

    // Starts a core reset of minimum length at the given rising edge.
    task automatic core_reset_at(int fall_cycle, real fraction);
      if (cycle > fall_cycle - 1) fatal($sformatf("core reset at edge %0d asked for too late", fall_cycle));
      while (cycle < fall_cycle - 1) @(negedge clk);
      core_reset_length = CORE_RESET_CYCLES;
      core_reset_fraction = away_from_sampling(fraction);
      core_reset_odd = fall_cycle % 2;
      core_reset_busy = 1;
      core_reset_request = 1;
      while (core_reset_busy) @(negedge clk);
      if (core_reset_fall_cycle != fall_cycle) fatal("core reset started at the wrong edge");
    endtask

    // Blocks and candidates on their way to the counters when a core reset
    // lands. The candidate stream runs without a gap up to the reset, so that
    // cand_ready shows each edge at which the intake takes a beat, and the
    // level port never stalls, so that each header leaves one edge after its
    // block enters the winner path. The reset is aimed at the cut: even trials
    // at a block, which enters the winner path FWD_DEPTH - 1 edges after the
    // intake takes its last beat, odd ones at a candidate, whose first beat is
    // taken one edge after its transfer, plus the pacing's wait in a full port
    // register. The aim only sets where the cut falls; the counts come from
    // the edges seen.
    task automatic reset_against_traffic();
      for (int k = 0; k < 8; k++) begin
        longint unsigned base [6];
        int src_first;
        int cand_first;
        int block_first;
        int predicted;
        int reset_edge;
        core_reset_pulse(CORE_RESET_CYCLES, 0.5, 0);
        apply_settings();
        level_port_free = 1;
        base = regs.counter;
        src_first = src_error_log.size();
        cand_first = cand_error_log.size();
        block_first = block_edge_log.size();

        // a cycle's shift in every other pair of trials puts the events on the
        // other parity of edges
        wait_cycles((k / 2) % 2);
        for (int m = 0; m < 2; m++) push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT + 1, 40);
        // The trigger beat is found in the logs, which a sequence sees in the
        // cycle of the transfer. A counter kept beside them was seen up to two
        // cycles late in this simulator.
        if (k % 2 == 0) begin
          int index;
          int start;
          wait_for_beat(1, cand_first, 1 + (k / 2) % 2, index);
          start = cycle;
          while (cand_mirror.take_last[index] == NEVER) begin
            @(negedge clk);
            if (cycle - start > 8) fatal("the last beat of a block was not seen taken");
          end
          predicted = cand_mirror.take_last[index] + FWD_DEPTH - 1;
        end else begin
          int index;
          wait_for_beat(0, cand_first, 3 + k / 2, index);
          predicted = cand_mirror.transfer_cycle[index] + 2 + FWD_DEPTH_WAIT;
        end

        // An even edge is the last counted for R three or four edges later,
        // an odd edge the first dropped for R two or three edges later. The
        // candidate aim leaves a cycle, because this process may only see the
        // transfer at the next falling edge.
        if (k % 2 == 0) reset_edge = predicted + ((predicted % 2) ? 2 : 3) + (k / 4);
        else reset_edge = predicted + ((predicted % 2) ? 3 : 3 + (k / 4));
        core_reset_at(reset_edge - 3, 0.2 + 0.08 * k);
        level_port_free = 0;
        wait_cycles(20);
        expect_counters(base, src_first, cand_first, block_first, core_reset_edge);
      end
      $display("events next to the cut, inside and outside: source errors %0d %0d, candidate errors %0d %0d, candidates %0d %0d, blocks %0d %0d",
               cut_inside[0], cut_outside[0], cut_inside[1], cut_outside[1], cut_inside[2], cut_outside[2],
               cut_inside[3], cut_outside[3]);
      for (int kind = 0; kind < 4; kind++) begin
        if (cut_inside[kind] == 0 || cut_outside[kind] == 0)
          fail($sformatf("no %s fell on each side of a reset's cut", EVENT_KINDS[kind]));
      end
      apply_settings();
    endtask

    // DR-04
    task automatic test_axil_reset();
      settings_t s;
      settings_t later;
      logic [31:0] data;
      logic [1:0] resp;
      int outcome [$];
      int offsets [$];
      s = typical_settings();
      bring_up(s);
      latency_checks = 1;

      // mid-traffic, both phases; the core keeps its bank
      start_feeding(CANDIDATE_LIMIT, CANDIDATE_LIMIT);
      for (int k = 0; k < 4; k++) begin
        wait_until_block(mb_serial + 1, 1 + k);
        later = random_settings();
        write_settings(later);
        counters_known = 0;
        // The read is raised near the end of the reset and waits there, so
        // it is taken in the first cycle that the port leaves reset.
        fork
          axil_reset_pulse(AXIL_RESET_CYCLES, 0.2 + 0.2 * k, k % 2);
          begin
            while (axil_rst_n) @(negedge clk);
            wait_cycles(2 * AXIL_RESET_CYCLES - 2);
            axi_read(ADDR_STATUS, data, resp);
          end
        join
        if (resp != RESP_OKAY || data != 32'h4)
          fail($sformatf("STATUS read in the first cycle after an AXI reset: %08h resp %0d, expected 00000004", data,
                         resp));
        reg_check(ADDR_CTRL);
        reg_check(ADDR_QP);
        reg_check(ADDR_LAMBDA);
      end
      wait_idle();

      // AXI reset against the copy: old or new settings, never a mixture
      for (int trial = 0; trial < 14; trial++) begin
        int offset;
        macroblock_source m;
        settings_t next;
        offset = -30 + 5 * trial;
        next = random_settings();
        next.qp = (bank_option[0].qp + 17 + trial) % 64;
        next.static_sad = bank_option[0].static_sad;
        write_settings(next);
        reg_write(ADDR_CTRL, 32'h1);
        m = make_source(20);
        push_source(m);
        wait_cycles(120);
        race_settings = next;
        race_reset_copy = 1;
        fork
          begin
            cand_release_cycle = cycle + 40 + (offset > 0 ? 0 : -offset);
            push_candidates(m, 1, 1);
          end
          begin
            wait_cycles(40 + (offset > 0 ? offset : 0));
            axil_reset_pulse(AXIL_RESET_CYCLES, 0.5, trial % 2);
          end
        join
        wait_idle();
        offsets.push_back(offset);
        outcome.push_back(bank_group == null ? -1 : bank_group.choice);
        collapse_bank();
        if (trial > 0 && outcome[trial] < outcome[trial - 1])
          fail("copy outcome went back to the old settings for a later reset");
      end
      $display("copy outcome against reset offset: %p %p", offsets, outcome);
      if (outcome[0] != 0) fail("an AXI reset that ended before the macroblock still let the copy happen");
      if (outcome[13] != 1) fail("an AXI reset long after the copy undid it");

      // new settings after the resets take effect
      later = random_settings();
      write_settings(later);
      apply_settings();
      push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      clear_counters();
      push_macroblock(2, CANDIDATE_LIMIT, 25);
      wait_idle();
      check_counters();
    endtask

    // Each reset alone and both together, across transfers between clocks
    task automatic test_resets();
      settings_t s;
      logic [1:0] resp;
      s = typical_settings();
      bring_up(s);
      latency_checks = 1;

      // both resets together, from mid-traffic
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < 2; m++) push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
        wait_until_block(mb_serial + 1, 2 + k);
        fork
          core_reset_pulse(2 * AXIL_RESET_CYCLES, 0.3 + 0.25 * k, k % 2);
          axil_reset_pulse(AXIL_RESET_CYCLES, 0.3 + 0.25 * k, k % 2);
        join
        regs.core_reset_seen = 0;
        for (int j = 0; j < 6; j++) regs.counter[j] = 0;
        counters_known = 1;
        reg_check(ADDR_CTRL);
        reg_check(ADDR_STATUS, 32'hFFFF_FFFC);
        reg_check(ADDR_QP);
        reg_check(ADDR_BG_SHIFT);
        check_counters();
        s = random_settings();
        write_settings(s);
        apply_settings();
        push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
        wait_idle();
        check_counters();
      end

      // each reset alone, in each phase, while the other domain works
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 2; m++) push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
        wait_until_block(mb_serial + 1, 1);
        counters_known = 0;
        if (k < 2) begin
          axil_reset_pulse(AXIL_RESET_CYCLES, 0.1 + 0.4 * k, k % 2);
          reg_check(ADDR_QP);
          write_settings(random_settings());
          wait_idle();
        end else begin
          core_reset_pulse(CORE_RESET_CYCLES, 0.2 + 0.3 * k, k % 2);
          reg_check(ADDR_QP);
          reg_check(ADDR_LAMBDA);
          reg_check(ADDR_RATE_WEIGHTS);
          reg_check(ADDR_STATIC_SAD);
          reg_check(ADDR_BG_SHIFT);
          apply_settings();
          push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
          wait_idle();
        end
      end

      // core reset across every cycle of an event on its way to a counter
      clear_counters();
      for (int k = 0; k < 8; k++) begin
        int accepted_before;
        longint base;
        logic [31:0] value;
        base = regs.counter[CNT_SRC_ERRORS];
        accepted_before = src_accepted;
        push_bad_sources(40);
        while (src_accepted < accepted_before + 16) @(posedge clk);
        wait_cycles(k / 4);
        core_reset_pulse(CORE_RESET_CYCLES, 0.1 + 0.25 * (k % 4), (k / 2) % 2);
        wait_cycles(30);
        axi_read(ADDR_SRC_ERRORS, value, resp);
        if (value > base + (src_accepted - accepted_before) ||
            value + RESET_SLACK < base + (src_accepted - accepted_before))
          fail($sformatf("SRC_ERRORS %0d after a core reset, %0d events sent on top of %0d", value,
                         src_accepted - accepted_before, base));
        regs.counter[CNT_SRC_ERRORS] = value;
        reg_check(ADDR_BLOCKS);
        reg_check(ADDR_CANDIDATES);
        reg_check(ADDR_CAND_ERRORS);
      end

      // AXI reset across every cycle of an event on its way to a counter
      for (int k = 0; k < 8; k++) begin
        int fall;
        int rise;
        int low_bound;
        int high_bound;
        logic [31:0] value;
        int first;
        core_reset_pulse(CORE_RESET_CYCLES, 0.5, 0);
        wait_cycles(10);
        first = src_accept_cycle.size();
        push_bad_sources(70);
        while (src_accept_cycle.size() < first + 24) @(posedge clk);
        wait_cycles(k / 4);
        fall = cycle;
        axil_reset_pulse(AXIL_RESET_CYCLES, 0.1 + 0.25 * (k % 4), (k / 2) % 2);
        rise = cycle;
        wait_idle(30);
        low_bound = 0;
        high_bound = 0;
        for (int j = first; j < src_accept_cycle.size(); j++) begin
          if (src_accept_cycle[j] >= rise + 8) low_bound++;
          if (src_accept_cycle[j] >= fall - 12) high_bound++;
        end
        axi_read(ADDR_SRC_ERRORS, value, resp);
        if (value < low_bound || value > high_bound)
          fail($sformatf("SRC_ERRORS %0d after an AXI reset, expected %0d to %0d", value, low_bound, high_bound));
        regs.counter[CNT_SRC_ERRORS] = value;
        reg_check(ADDR_BLOCKS);
        reg_check(ADDR_CAND_ERRORS);
        reg_check(ADDR_QP);
      end

      // scan bypass of both synchronizers, against the plain path
      for (int mode = 0; mode < 2; mode++) begin
        int core_edges;
        int axil_edges;
        wait_idle();
        // The settings clock runs freely in test mode, so the write address
        // is parked on a register that it does not load.
        next_awaddr = ADDR_CTRL;
        axil_wait();
        axil_wait();
        next_test_mode = mode[0];
        wait_cycles(4);
        if (!src_ready) fail($sformatf("src_ready low before the reset with test_mode %0d", mode));

        fork
          core_reset_pulse(CORE_RESET_CYCLES, 0.3, mode[0]);
          begin
            while (rst_n) @(negedge clk);
            core_edges = 0;
            do begin
              @(posedge clk);
              core_edges++;
              @(negedge clk);
            end while (src_ready && core_edges < 8);
          end
        join
        // The ready follows the synchronizer's two or three edges through its
        // gate, and with the synchronizer bypassed the port register's reset.
        if (mode == 1 && core_edges != 1)
          fail($sformatf("src_ready fell %0d edges after rst_n with the synchronizer bypassed, expected 1",
                         core_edges));
        if (mode == 0 && (core_edges < 2 || core_edges > 3))
          fail($sformatf("src_ready fell %0d edges after rst_n, expected 2 or 3", core_edges));

        // a read response held open, so that the reset has a valid to clear
        rready_percent = 0;
        axil_wait();
        next_araddr = ADDR_QP;
        next_arvalid = 1;
        do axil_wait(); while (!s_axil_arready);
        next_arvalid = 0;
        do axil_wait(); while (!s_axil_rvalid);
        fork
          axil_reset_pulse(AXIL_RESET_CYCLES, 0.3, mode[0]);
          begin
            while (axil_rst_n) @(negedge clk);
            axil_edges = 0;
            do begin
              @(posedge axil_clk);
              axil_edges++;
              @(negedge clk);
            end while (s_axil_rvalid && axil_edges < 8);
          end
        join
        if (mode == 1 && axil_edges != 1)
          fail($sformatf("rvalid fell %0d edges after axil_rst_n with the synchronizer bypassed, expected 1",
                         axil_edges));
        if (mode == 0 && (axil_edges < 3 || axil_edges > 4))
          fail($sformatf("rvalid fell %0d edges after axil_rst_n, expected 3 or 4", axil_edges));
        rready_percent = 100;
        next_test_mode = 0;
        wait_cycles(2);
        regs.core_reset_seen = 0;
        for (int j = 0; j < 6; j++) regs.counter[j] = 0;
        counters_known = 1;
        reg_check(ADDR_STATUS, 32'hFFFF_FFFC);
        reg_check(ADDR_QP);
        check_counters();
        s = random_settings();
        write_settings(s);
        apply_settings();
        push_macroblock(2, CANDIDATE_LIMIT, 25);
        wait_idle();
        check_counters();
      end

      core_reset_pulse(CORE_RESET_CYCLES, 0.5, 1);
      s = random_settings();
      write_settings(s);
      apply_settings();
      push_macroblock(CANDIDATE_LIMIT, CANDIDATE_LIMIT, 25);
      wait_idle();
      clear_counters();
      push_macroblock(2, CANDIDATE_LIMIT, 25);
      wait_idle();
      check_counters();
    endtask

    // Write and read issued in the same cycle.
    task automatic axi_write_and_read(input logic [11:0] write_addr, input logic [31:0] data,
                                      input logic [11:0] read_addr, output logic [31:0] read_data,
                                      output logic [1:0] read_resp, output logic [1:0] write_resp);
      int write_at;
      int read_at;
      bit write_done;
      bit read_done;
      write_at = -1;
      read_at = -1;
      write_done = 0;
      read_done = 0;
      axil_wait();
      next_awaddr = write_addr;
      next_wdata = data;
      next_wstrb = 4'hF;
      next_awvalid = 1;
      next_wvalid = 1;
      next_araddr = read_addr;
      next_arvalid = 1;
      while (!write_done || !read_done) begin
        bit write_now;
        bit read_now;
        bit write_response;
        bit read_response;
        axil_wait();
        write_now = s_axil_awvalid && s_axil_awready;
        read_now = s_axil_arvalid && s_axil_arready;
        write_response = write_at >= 0 && s_axil_bvalid && s_axil_bready;
        read_response = read_at >= 0 && s_axil_rvalid && s_axil_rready;
        if (write_now) write_at = cycle;
        if (read_now) read_at = cycle;
        if (write_response) begin
          write_resp = s_axil_bresp;
          write_done = 1;
        end
        if (read_response) begin
          read_data = s_axil_rdata;
          read_resp = s_axil_rresp;
          read_done = 1;
        end
        if (write_now) begin
          next_awvalid = 0;
          next_wvalid = 0;
        end
        if (read_now) next_arvalid = 0;
      end
      if (write_at != read_at)
        fail($sformatf("an idle port did not accept a write and a read in the same cycle (%0d, %0d)", write_at,
                       read_at));
    endtask

    // Drives one write with the address and the data raised separately.
    task automatic split_write(input logic [11:0] addr, input logic [31:0] data, input bit address_first);
      axil_wait();
      next_awaddr = addr;
      next_wdata = data;
      next_wstrb = 4'hF;
      if (address_first) next_awvalid = 1;
      else next_wvalid = 1;
      repeat (4) begin
        axil_wait();
        if (s_axil_awready || s_axil_wready) fail("write channel accepted before both valids were high");
      end
      next_awvalid = 1;
      next_wvalid = 1;
      do axil_wait(); while (!s_axil_awready);
      next_awvalid = 0;
      next_wvalid = 0;
      do axil_wait(); while (!(s_axil_bvalid && s_axil_bready));
      if (s_axil_bresp != RESP_OKAY) fail("split write refused");
      regs.write(addr, data);
    endtask

    // DR-06 and the register races
    task automatic test_axil();
      settings_t s;
      logic [31:0] data;
      logic [1:0] resp;
      logic [1:0] write_resp;
      logic [11:0] unmapped [$];
      s = typical_settings();
      bring_up(s);

      // reset values and field widths
      reg_check(ADDR_CTRL);
      reg_check(ADDR_STATUS, 32'hFFFF_FFFD);
      reg_write(ADDR_STATUS, 32'h2);
      reg_check(ADDR_STATUS);
      check_counters();
      for (int k = 0; k < 7; k++) begin
        logic [11:0] addr;
        addr = 12'h010 + 12'(4 * k);
        reg_write(addr, 32'hFFFF_FFFF);
        reg_check(addr);
        reg_write(addr, 32'h0);
        reg_check(addr);
      end
      write_settings(s);

      // refused writes change nothing
      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h058, 12'h100, 12'hFFC, 12'h011, 12'h012, 12'h042};
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF);
        reg_check(unmapped[k]);
      end
      reg_write(ADDR_QP, 32'h3F, 4'b0111);
      reg_write(ADDR_LAMBDA, 32'hFFFF, 4'b0011);
      reg_write(ADDR_CTRL, 32'h1, 4'b0001);
      reg_write(ADDR_CTRL, 32'h1, 4'b0000);
      reg_write(ADDR_BLOCKS, 32'h0, 4'b1110);
      reg_check(ADDR_QP);
      reg_check(ADDR_LAMBDA);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
      reg_check(ADDR_STATUS);

      // two events in one AXI cycle, exactly counted
      for (int k = 0; k < 2; k++) begin
        wait_cycles(k);
        push_bad_sources(31 + k);
        wait_idle(20);
        check_counters();
      end
      core_reset_pulse(CORE_RESET_CYCLES, 0.5, 0);
      reg_check(ADDR_STATUS, 32'h0000_0006);
      reg_write(ADDR_STATUS, 32'h0);
      reg_check(ADDR_STATUS, 32'h0000_0007);
      reg_write(ADDR_STATUS, 32'h2);
      reg_check(ADDR_STATUS, 32'h0000_0007);
      apply_settings();

      // clear against increment: what the read saw plus what came after is all
      for (int k = 0; k < 12; k++) begin
        int events_before;
        logic [31:0] seen;
        logic [31:0] after;
        if (k % 4 == 0) begin
          core_reset_pulse(CORE_RESET_CYCLES, 0.5, 0);
          apply_settings();
        end
        reg_write(ADDR_SRC_ERRORS, 0);
        events_before = source.errors;
        push_bad_sources(40);
        while (source.errors < events_before + 6 + k) @(posedge clk);
        axi_write_and_read(ADDR_SRC_ERRORS, 32'h1234, ADDR_SRC_ERRORS, seen, resp, write_resp);
        wait_idle(20);
        axi_read(ADDR_SRC_ERRORS, after, resp);
        if (seen + after != 32'(source.errors - events_before))
          fail($sformatf("counter clear against increments: read %0d before, %0d after, %0d events", seen, after,
                         source.errors - events_before));
        regs.counter[CNT_SRC_ERRORS] = after;
      end

      // same-cycle read and write of one register
      axi_write_and_read(ADDR_QP, 32'd45, ADDR_QP, data, resp, write_resp);
      if (data != 32'(s.qp) || resp != RESP_OKAY || write_resp != RESP_OKAY)
        fail($sformatf("same-cycle read of QP returned %0d, expected the old %0d", data, s.qp));
      regs.write(ADDR_QP, 32'd45);
      reg_check(ADDR_QP);
      axi_write_and_read(ADDR_LAMBDA, 32'd77, ADDR_QP, data, resp, write_resp);
      regs.write(ADDR_LAMBDA, 32'd77);
      reg_check(ADDR_LAMBDA);

      // address before data, and data before address
      split_write(ADDR_STATIC_SAD, 32'd999, 1);
      reg_check(ADDR_STATIC_SAD);
      split_write(ADDR_STATIC_SAD, 32'd321, 0);
      reg_check(ADDR_STATIC_SAD);

      // a waiting response holds off the next request
      bready_percent = 0;
      wait_cycles(4);
      fork
        reg_write(ADDR_BG_SHIFT, 32'd5);
        begin
          wait_cycles(12);
          if (!s_axil_bvalid) fail("no write response while bready is low");
          axil_wait();
          next_awaddr = ADDR_BG_SHIFT;
          next_wdata = 32'd3;
          next_wstrb = 4'hF;
          next_awvalid = 1;
          next_wvalid = 1;
          repeat (5) begin
            axil_wait();
            if (s_axil_awready) fail("write accepted while a write response waits");
          end
          bready_percent = 100;
          do axil_wait(); while (!s_axil_awready);
          next_awvalid = 0;
          next_wvalid = 0;
        end
      join
      wait_cycles(8);
      regs.write(ADDR_BG_SHIFT, 32'd3);
      reg_check(ADDR_BG_SHIFT);
      rready_percent = 0;
      wait_cycles(4);
      fork
        axi_read(ADDR_QP, data, resp);
        begin
          wait_cycles(12);
          if (!s_axil_rvalid) fail("no read response while rready is low");
          axil_wait();
          next_araddr = ADDR_LAMBDA;
          next_arvalid = 1;
          repeat (5) begin
            axil_wait();
            if (s_axil_arready) fail("read accepted while a read response waits");
          end
          rready_percent = 100;
          do axil_wait(); while (!s_axil_arready);
          next_arvalid = 0;
        end
      join
      wait_cycles(8);
      bready_percent = 80;
      rready_percent = 70;

      // APPLY pending: settings and CTRL refused, counters and STATUS open
      s = random_settings();
      write_settings(s);
      reg_write(ADDR_CTRL, 32'h1);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_QP, 32'h3);
      reg_write(ADDR_BG_SHIFT, 32'h6);
      reg_write(ADDR_CTRL, 32'h0);
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_CAND_ERRORS, 32'h0);
      reg_write(ADDR_STATUS, 32'h2);
      reg_check(ADDR_QP);
      reg_check(ADDR_BG_SHIFT);
      reg_check(ADDR_CTRL);

      // counted traffic, read during a long core reset
      clear_counters();
      for (int m = 0; m < 2; m++) push_macroblock(1, CANDIDATE_LIMIT, 30);
      wait_idle();
      check_counters();
      fork
        core_reset_pulse(30, 0.7, 1);
        begin
          wait_cycles(10);
          reg_check(ADDR_STATUS, 32'h0000_0007, 1);
          check_counters();
          reg_write(ADDR_QP, 32'd9);
          reg_check(ADDR_QP);
        end
      join
      check_counters();
      bready_percent = 100;
      rready_percent = 100;
    endtask

    // DR-12: extreme residuals of both forms, the sign pattern of every basis
    // product in both polarities. DR-01: a single nonzero level in every
    // position. The positions check goes first, so that a model fault shows
    // in its amplitude bound before any level comparison stops the run.
    task automatic test_extremes();
      macroblock_plan plans [$];
      settings_t plan_settings [$];
      macroblock_plan plan;
      settings_t s;
      int blocks;
      int overshoot_high;
      int overshoot_low;
      int wins_before [2];

      s = settings_zero();
      bring_up(s);
      latency_checks = 1;
      check_positions();

      wins_before = wins_form;

      blocks = 0;
      while (blocks < 132) begin
        int b;
        int serial;
        bit ties;
        b = blocks % BLOCKS_PER_MB;
        serial = blocks / BLOCKS_PER_MB;
        ties = (serial % 2 == 0);
        if (b == 0) begin
          plan = new();
          plan.samples = new();
          plans.push_back(plan);
          s = settings_zero();
          if (ties) begin
            s.qp = (serial * 7) % 64;
            s.lambda = 1;
            s.rate_w_count = 1;
            s.rate_w_last = 1;
          end else begin
            s.qp = 51 - serial;
          end
          plan_settings.push_back(s);
        end
        if (blocks < 128) begin
          int v;
          int u;
          bit negative;
          candidate full;
          candidate partial;
          v = (blocks / 2) / 8;
          u = (blocks / 2) % 8;
          negative = blocks % 2;
          full = new();
          partial = new();
          full.mode = blocks % 16;
          partial.mode = (blocks + 3) % 16;
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              bit high;
              high = ((T[v][i] * T[u][j] >= 0) != negative);
              plan.samples.orig[b][i][j] = high ? 255 : 0;
              plan.samples.bg[b][i][j] = high ? 0 : 255;
              full.pred_ord[i][j] = ties ? (high ? 0 : 255) : (rng.chance(50) ? 0 : 255);
              full.pred_bd[i][j] = high ? 0 : 255;
              partial.pred_ord[i][j] = (blocks % 4 < 2) ? 0 : 255;
              partial.pred_bd[i][j] = (blocks % 4 < 2) ? 255 : 0;
            end
          end
          plan_candidate(plan, full, 0, b == 0);
          plan_candidate(plan, partial, 1, 0);
        end else begin
          candidate c;
          c = new();
          c.mode = b;
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              plan.samples.orig[b][i][j] = (b % 2) ? 255 : 0;
              plan.samples.bg[b][i][j] = (b % 2) ? 0 : 255;
              c.pred_ord[i][j] = 255 - plan.samples.orig[b][i][j];
              c.pred_bd[i][j] = 255 - plan.samples.orig[b][i][j];
            end
          end
          plan_candidate(plan, c, 1, 0);
        end
        blocks++;
      end
      run_plan(plans, plan_settings);
      $display("extreme patterns: ordinary wins %0d, difference wins %0d", wins_form[0] - wins_before[0],
               wins_form[1] - wins_before[1]);
      if (wins_form[0] - wins_before[0] < 20 || wins_form[1] - wins_before[1] < 20)
        fail("extreme patterns did not reach the output in both forms");

      // The exact basis product has one nonzero coefficient, so the winner
      // carries a single level; the other form gets a noisy prediction.
      plans.delete();
      plan_settings.delete();
      single_level_blocks = 0;
      for (blocks = 0; blocks < 66; blocks++) begin
        int v;
        int u;
        int b;
        bit difference;
        candidate c;
        v = (blocks % 64) / 8;
        u = blocks % 8;
        b = blocks % BLOCKS_PER_MB;
        difference = (blocks / 3) % 2;
        if (b == 0) begin
          plan = new();
          plan.samples = new();
          plans.push_back(plan);
          s = settings_zero();
          s.qp = (plans.size() % 2) ? 63 : 40;
          s.lambda = 2;
          s.rate_w_count = 4;
          s.rate_w_last = 1;
          plan_settings.push_back(s);
        end
        c = new();
        c.mode = blocks % 16;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            int pattern;
            pattern = T[v][i] * T[u][j];
            plan.samples.orig[b][i][j] = 100 + rng.range(0, 40);
            plan.samples.bg[b][i][j] = plan.samples.orig[b][i][j] + rng.range(-15, 15);
            if (difference) begin
              c.pred_bd[i][j] = plan.samples.orig[b][i][j] - plan.samples.bg[b][i][j] + 128 - pattern;
              c.pred_ord[i][j] = clip8(plan.samples.orig[b][i][j] + noise(60));
            end else begin
              c.pred_ord[i][j] = plan.samples.orig[b][i][j] - pattern;
              c.pred_bd[i][j] = clip8(plan.samples.orig[b][i][j] - plan.samples.bg[b][i][j] + 128 + noise(60));
            end
          end
        end
        plan_candidate(plan, c, 1, b == 0);
      end
      run_plan(plans, plan_settings);
      $display("single-level blocks: %0d of 66", single_level_blocks);
      if (single_level_blocks < 66) fail("a block meant to carry a single nonzero level carried more or none");

      // Every level nonzero: the trailer's full count and last position 63.
      // Random rail-to-rail residuals are drawn until the model confirms it.
      plans.delete();
      plan_settings.delete();
      plan = new();
      plan.samples = new();
      s = settings_zero();
      plan_settings.push_back(s);
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        candidate c;
        candidate trial [$];
        block_result r;
        c = new();
        c.mode = b;
        for (int attempt = 0; attempt < 50; attempt++) begin
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              plan.samples.orig[b][i][j] = rng.range(0, 255);
              plan.samples.bg[b][i][j] = rng.range(0, 255);
              c.pred_ord[i][j] = rng.range(0, 255);
              c.pred_bd[i][j] = rng.range(0, 255);
            end
          end
          trial.delete();
          trial.push_back(c);
          r = reference::evaluate_block(plan.samples.orig[b], plan.samples.bg[b], trial, s, b);
          if (r.nonzero == 64) break;
        end
        plan_candidate(plan, c, 1, b == 0);
      end
      plans.push_back(plan);
      max_nonzero = 0;
      run_plan(plans, plan_settings);
      if (max_nonzero != 64) fail("no block carried 64 nonzero levels");

      // Reconstructed residuals beyond the 10-bit range, in both signs and
      // both orientations. The difference form sees the same residual and
      // loses the tie; the blocks are static, so the update sees them too.
      plans.delete();
      plan_settings.delete();
      plan = new();
      plan.samples = new();
      s = settings_zero();
      s.qp = 63;
      s.static_sad = 16383;
      s.bg_shift = 1;
      plan_settings.push_back(s);
      overshoot_high = 0;
      overshoot_low = 0;
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        candidate c;
        block_t residual;
        block_t coef;
        block_t dequantized;
        block_t reconstructed;
        c = new();
        c.mode = b;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            residual[i][j] = ((b / 2) % 2) ? OVERSHOOT[j][i] : OVERSHOOT[i][j];
            if (b % 2) residual[i][j] = -residual[i][j];
            plan.samples.orig[b][i][j] = (residual[i][j] >= 0) ? 255 : 0;
            c.pred_ord[i][j] = plan.samples.orig[b][i][j] - residual[i][j];
            plan.samples.bg[b][i][j] = c.pred_ord[i][j];
            c.pred_bd[i][j] = 128;
          end
        end
        reference::forward_transform(residual, coef);
        for (int v = 0; v < 8; v++) begin
          for (int u = 0; u < 8; u++)
            dequantized[v][u] = reference::dequantize(reference::quantize(coef[v][u], s.qp, v, u), s.qp);
        end
        reference::inverse_transform(dequantized, reconstructed);
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            if (reconstructed[i][j] > 511) overshoot_high++;
            if (reconstructed[i][j] < -512) overshoot_low++;
          end
        end
        plan_candidate(plan, c, 1, b == 0);
      end
      if (overshoot_high == 0 || overshoot_low == 0)
        fail($sformatf("overshoot patterns reach the 10-bit limit %0d and %0d times, expected both", overshoot_high,
                       overshoot_low));
      plans.push_back(plan);
      run_plan(plans, plan_settings);
      check_counters();
    endtask

    // DR-18 and DR-20: a single basis pattern at each of the 64 positions, at a
    // low, a middle and a high QP. The residual T[v][i] * T[u][j] times a small
    // amplitude transforms to one nonzero coefficient C at (v, u), which the
    // winner carries as its only level.
    //
    // The level goes through the dequantizer and the inverse transform, and
    // the residual E that comes back is projected on the same basis:
    // C' = sum T[v][i] * T[u][j] * E[i][j] / 64. The decoder's gain from level
    // to C' is 2^s / K only because K holds the position scale, so C' must lie
    // within one quantizer step 2^s / K of C. The dead zone uses 0.67 of that
    // step and the rounding of the tables and of E at most 0.05 here. Without
    // the scale a (1, 1) coefficient comes back at (442/512)^2 of C, many steps
    // away at every QP.
    function automatic bit position_amplitude_ok(block_result r, int qp, int v, int u, output longint error,
                                                 output longint step);
      longint projection;
      projection = 0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) projection += longint'(T[v][i] * T[u][j]) * r.residual[i][j];
      end
      error = projection - 64 * longint'(r.coef[v][u]);
      if (error < 0) error = -error;
      step = longint'(64) << reference::quant_shift(qp);
      return error * reference::quant_constant(qp, v, u) <= step;
    endfunction

    task automatic check_positions();
      macroblock_plan plans [$];
      settings_t plan_settings [$];
      int qps [3];
      int checked;
      qps = '{4, 28, 51};
      checked = 0;
      single_level_blocks = 0;

      for (int n = 0; n < 3; n++) begin
        for (int k = 0; k < 66; k++) begin
          int b;
          int p;
          int v;
          int u;
          int amplitude;
          bit difference;
          settings_t s;
          macroblock_plan plan;
          candidate c;
          candidate trial [$];
          block_result r;
          longint error;
          longint step;
          b = k % BLOCKS_PER_MB;
          p = k % 64;
          v = p / 8;
          u = p % 8;
          difference = ((p + n) % 3 == 0);
          amplitude = (difference || (p / 2) % 2 == 0) ? 1 : 2;
          if ((p + n) % 2) amplitude = -amplitude;
          if (b == 0) begin
            plan = new();
            plan.samples = new();
            plans.push_back(plan);
            s = typical_settings();
            s.qp = qps[n];
            s.lambda = 4;
            s.rate_w_count = 8;
            s.rate_w_last = 2;
            s.static_sad = 200;
            plan_settings.push_back(s);
          end
          plan = plans[$];
          s = plan_settings[$];

          // The pattern goes into one form and the other form gets noise.
          c = new();
          c.mode = p % 16;
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              int x;
              x = amplitude * T[v][i] * T[u][j];
              if (difference) begin
                plan.samples.orig[b][i][j] = 100 + rng.range(0, 40);
                plan.samples.bg[b][i][j] = plan.samples.orig[b][i][j] + rng.range(-15, 15);
                c.pred_bd[i][j] = plan.samples.orig[b][i][j] - plan.samples.bg[b][i][j] + 128 - x;
                c.pred_ord[i][j] = clip8(plan.samples.orig[b][i][j] + noise(60));
              end else begin
                plan.samples.orig[b][i][j] = 128 + (x >>> 1);
                plan.samples.bg[b][i][j] = clip8(plan.samples.orig[b][i][j] + noise(15));
                c.pred_ord[i][j] = plan.samples.orig[b][i][j] - x;
                c.pred_bd[i][j] = clip8(plan.samples.orig[b][i][j] - plan.samples.bg[b][i][j] + 128 + noise(60));
              end
            end
          end
          plan_candidate(plan, c, 1, b == 0);

          if (k >= 64) continue;
          trial.push_back(c);
          r = reference::evaluate_block(plan.samples.orig[b], plan.samples.bg[b], trial, s, b);
          if (r.form != difference || r.nonzero != 1 || r.level[v][u] == 0)
            fail($sformatf("QP %0d position (%0d, %0d): the pattern did not give the winner a single level (form %0d, %0d levels)",
                           s.qp, v, u, r.form, r.nonzero));
          if (!position_amplitude_ok(r, s.qp, v, u, error, step))
            fail($sformatf("QP %0d position (%0d, %0d): coefficient %0d comes back %0.2f away, beyond one step of %0.2f",
                           s.qp, v, u, r.coef[v][u], real'(error) / 64.0,
                           real'(step) / 64.0 / real'(reference::quant_constant(s.qp, v, u))));
          checked++;
        end
      end
      if (checked != 192) fail($sformatf("%0d of 192 positions checked", checked));
      run_plan(plans, plan_settings);
      if (single_level_blocks < 198) fail($sformatf("only %0d of 198 blocks carried a single level", single_level_blocks));
      check_counters();
    endtask

    task automatic test_static();
      macroblock_plan plans [$];
      settings_t plan_settings [$];
      int thresholds [9];
      bring_up(typical_settings());
      latency_checks = 1;
      thresholds = '{0, 64, 200, 500, 1000, 3000, 16383, 130, 90};
      for (int k = 0; k < 9; k++) begin
        macroblock_plan plan;
        settings_t s;
        s = typical_settings();
        s.bg_shift = k % 8;
        s.static_sad = thresholds[k];
        s.qp = rng.range(10, 50);
        plan_settings.push_back(s);
        plan = new();
        plan.samples = make_source(70);

        // SAD exactly at the threshold and one above it
        for (int b = 0; b < 2; b++) begin
          int remaining;
          remaining = (thresholds[k] > 4000 ? 4000 : thresholds[k]) + b;
          for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
              int step;
              plan.samples.orig[b][i][j] = 70 + (plan.samples.orig[b][i][j] % 110);
              step = remaining > 62 ? 62 : remaining;
              remaining -= step;
              plan.samples.bg[b][i][j] = plan.samples.orig[b][i][j] + (((i + j) % 2) ? step : -step);
            end
          end
        end

        for (int b = 0; b < BLOCKS_PER_MB; b++) begin
          int count;
          count = rng.range(1, CANDIDATE_LIMIT);
          for (int c = 0; c < count; c++) begin
            candidate cand;
            cand = make_candidate(plan.samples, b, pick_noise(), (b + k + c) % 3 == 0 ? rng.range(0, 2) : pick_noise());
            plan_candidate(plan, cand, c == count - 1, b == 0 && c == 0);
          end
        end
        plans.push_back(plan);
      end
      run_plan(plans, plan_settings);
      $display("static blocks: %0d won by the ordinary form, %0d by the difference form", static_wins[0],
               static_wins[1]);
      if (static_wins[0] == 0 || static_wins[1] == 0) fail("static blocks did not cover both forms");
      check_counters();
    endtask

    // DR-08 and the framing rules
    task automatic test_protocol();
      macroblock_source m;
      candidate c;
      settings_t s;
      bring_up(typical_settings());
      latency_checks = 1;

      // unaligned beats after reset, then a clean macroblock
      for (int k = 0; k < 5; k++) begin
        logic [71:0] junk;
        junk = {8'(rng.next()), rng.next(), rng.next()};
        junk[69] = 0;
        cand_queue.push_back(junk);
      end
      push_macroblock(1, CANDIDATE_LIMIT, 20);

      // macroblock-start flag misplaced and a candidate or two too many
      m = make_source(20);
      push_source(m);
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        int count;
        count = (b == 1) ? CANDIDATE_LIMIT + 1 : ((b == 4) ? CANDIDATE_LIMIT + 2 : 2);
        for (int k = 0; k < count; k++) begin
          bit flag;
          c = make_candidate(m, b, (k == count - 1 && b == 1) ? 0 : 20, 25);
          flag = (b == 0 && k == 0) || (b == 2 && k == 0) || (b == 0 && k == 1);
          push_candidate(c, k == count - 1, flag);
        end
      end

      // macroblock-start flag missing
      m = make_source(20);
      push_source(m);
      for (int b = 0; b < BLOCKS_PER_MB; b++) begin
        for (int k = 0; k < 2; k++) begin
          c = make_candidate(m, b, 15, 15);
          push_candidate(c, k == 1, 0);
        end
      end

      // APPLY pending across the misplaced flag, taken at the unflagged start
      s = random_settings();
      write_settings(s);
      wait_until_block(1, 1);
      reg_write(ADDR_CTRL, 32'h1);

      // wrong src_last: early, missing and doubled; the own count is kept
      for (int variant = 0; variant < 3; variant++) begin
        int first;
        m = make_source(20);
        first = src_queue.size();
        push_source(m);
        case (variant)
          0: src_queue[first + 50].last = 1;
          1: src_queue[first + 95].last = 0;
          default: begin
            src_queue[first + 94].last = 1;
            src_queue[first + 10].last = 1;
          end
        endcase
        push_candidates(m, 1, CANDIDATE_LIMIT);
      end
      wait_idle();
      check_counters();

      // core reset, then the west restarts in the middle of a candidate
      core_reset_pulse(CORE_RESET_CYCLES, 0.6, 1);
      apply_settings();
      m = make_source(20);
      push_source(m);
      for (int k = 9; k < BEATS_PER_BLOCK; k++) begin
        logic [71:0] junk;
        junk = candidate_beat(make_candidate(m, 0, 10, 10), k, 0, 0);
        junk[69] = 0;
        cand_queue.push_back(junk);
      end
      push_candidates(m, 1, CANDIDATE_LIMIT);
      push_macroblock(CANDIDATE_LIMIT - 1, CANDIDATE_LIMIT, 20);
      wait_idle();

      // every block one candidate over the limit, and that one the best
      clear_counters();
      for (int k = 0; k < 3; k++) begin
        m = make_source(20);
        push_source(m);
        for (int b = 0; b < BLOCKS_PER_MB; b++) begin
          for (int n = 0; n <= CANDIDATE_LIMIT; n++) begin
            c = make_candidate(m, b, (n == CANDIDATE_LIMIT) ? 0 : 30, 30);
            push_candidate(c, n == CANDIDATE_LIMIT, b == 0 && n == 0);
          end
        end
      end
      wait_idle();
      if (wins_index[CANDIDATE_LIMIT] < 18) fail("the candidate beyond the limit did not win where it was best");
      check_counters();
    endtask

  endclass

  sequencer sequences;

  // MAIN
  initial begin
    test_mode = 0;
    next_test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    axil_rst_n = 0;
    src_valid = 0;
    src_data = '0;
    src_last = 0;
    cand_valid = 0;
    cand_data = '0;
    rec_ready = 0;
    lvl_ready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    next_awaddr = '0;
    next_awvalid = 0;
    next_wdata = '0;
    next_wstrb = '0;
    next_wvalid = 0;
    next_araddr = '0;
    next_arvalid = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    stall_rng = new(seed + 1000);
    regs = new();
    source = new();
    intake = new(CANDIDATE_LIMIT);
    bank_options = 0;
    sequences = new();
    if (reference::table_mismatch() != "")
      fatal($sformatf("model tables disagree with the specification: %s", reference::table_mismatch()));

    case (test_name)
      "workload": sequences.test_workload();
      "turnaround": sequences.test_turnaround();
      "backpressure": sequences.test_backpressure();
      "single": sequences.test_single();
      "settings": sequences.test_settings();
      "core_reset": sequences.test_core_reset();
      "axil_reset": sequences.test_axil_reset();
      "resets": sequences.test_resets();
      "axil": sequences.test_axil();
      "extremes": sequences.test_extremes();
      "static": sequences.test_static();
      "protocol": sequences.test_protocol();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    sequences.wait_idle(20);
    report_stats();
    if (estimate_checked == 0) fail("no level trailer reached the estimate check");
    if (error_count != 0) begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
    end else begin
      $display("test %s seed %0d finished at cycle %0d", test_name, seed, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
