`timescale 1ns/1ps

module lockstep_stimulus #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  // CLOCKS, RESETS AND TEST
  output logic        clk,
  output logic        axil_clk,
  output logic        rst_n,
  output logic        axil_rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [7:0]  scan_in,

  // STREAMS
  output logic        src_valid,
  input  logic        src_ready,
  output logic [63:0] src_data,
  output logic        src_last,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [71:0] cand_data,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_last,
  input  logic        lvl_valid,
  output logic        lvl_ready,
  input  logic        lvl_last,

  // AXI4-LITE MASTER
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,

  // RUN CONTROL
  output logic        sample_strobe,    // ports are settled and compared
  output logic        finished
);

  localparam real PERIOD_NS = 7.0;
  localparam real SAMPLE_LEAD_NS = 0.5;       // sample this long before each rising edge
  localparam int MB_BEATS = 96;
  localparam int CORE_RESET_MIN = 4;          // clk cycles
  localparam int AXIL_RESET_MIN = 4;          // axil_clk cycles

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QP = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA = 12'h014;
  localparam logic [11:0] ADDR_RATE_WEIGHTS = 12'h020;
  localparam logic [11:0] ADDR_STATIC_SAD = 12'h024;
  localparam logic [11:0] ADDR_BG_SHIFT = 12'h028;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [11:0] REGISTER_ADDRESSES [13] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054
  };
  localparam logic [11:0] SETTINGS_ADDRESSES [5] = '{
    ADDR_QP, ADDR_LAMBDA, ADDR_RATE_WEIGHTS, ADDR_STATIC_SAD, ADDR_BG_SHIFT
  };

  // RUN SETTINGS
  string scenario;
  int unsigned seed;
  int cycles;
  int held_test_mode;
  int held_scan_en;
  bit stream_gaps;
  bit output_stalls;
  bit axil_traffic;
  bit reset_events;
  bit protocol_errors;
  bit full_candidates;

  // FIGURES
  int cycle;
  int rec_blocks;
  int rec_beats;
  int lvl_blocks;
  int lvl_beats;
  int src_beats;
  int cand_beats;
  int core_resets;
  int axil_resets;
  int both_resets;
  int axil_writes;
  int axil_reads;
  int axil_errors;
  int injected_errors;
  int resets_at_minimum;
  int resets_axil_high;       // resets asserted while axil_clk is high
  int resets_axil_low;
  logic [12:0] registers_read;      // by index in REGISTER_ADDRESSES, with an OKAY response
  logic [12:0] registers_written;
  int first_src_min;          // cycles from the rst_n release to the first source beat
  int first_src_max;
  int first_axil_min;         // cycles from the axil_rst_n release to the first AXI address taken
  int first_axil_max;

  // RANDOM SOURCE
  logic [63:0] random_state;
  logic [31:0] data_key;

  function automatic logic [31:0] random_word();
    logic [63:0] z;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(1000) < percent * 10;
  endfunction

  function automatic bit chance_per_mille(int per_mille);
    return below(1000) < per_mille;
  endfunction

  // SAMPLE DATA
  // Every sample is a hash of its place, so the candidate stream finds the
  // source samples of its macroblock without keeping them.
  localparam logic [31:0] KIND_STYLE = 32'd1;
  localparam logic [31:0] KIND_ORIG = 32'd2;
  localparam logic [31:0] KIND_BG = 32'd3;
  localparam logic [31:0] KIND_PRED = 32'd4;
  localparam logic [31:0] KIND_DIFF = 32'd5;
  localparam logic [31:0] KIND_MODE = 32'd6;

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] kind);
    logic [31:0] x;
    x = data_key ^ (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D) ^ (kind * 32'h27D4_EB2F);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [7:0] clip(int value);
    return (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
  endfunction

  function automatic int noise(logic [31:0] hash, int spread);
    return int'(hash % 32'(2 * spread + 1)) - spread;
  endfunction

  // A sample is addressed by macroblock, block, beat (0..15) and lane (0..3)
  function automatic logic [7:0] original_sample(int mb, int block, int beat, int lane);
    logic [31:0] style;
    logic [31:0] hash;
    int row;
    int column;
    style = mix(mb, block, 0, KIND_STYLE);
    hash = mix(mb, block, beat * 4 + lane, KIND_ORIG);
    row = beat / 2;
    column = 4 * (beat % 2) + lane;
    case (style % 8)
      3: return style[15:8];
      4: return clip(int'(style[15:8]) + (int'(style[19:16]) - 8) * column + (int'(style[23:20]) - 8) * row);
      5: return hash[0] ? 8'd255 : 8'd0;
      6: return style[8] ? 8'd255 : 8'd0;
      7: return clip(int'(style[15:8]) + noise(hash, 8));
      default: return hash[7:0];
    endcase
  endfunction

  function automatic logic [7:0] background_sample(int mb, int block, int beat, int lane);
    logic [31:0] hash;
    int original;
    original = original_sample(mb, block, beat, lane);
    hash = mix(mb, block, beat * 4 + lane, KIND_BG);
    case (mix(mb, block, 1, KIND_STYLE) % 5)
      0, 1: return 8'(original);
      2: return clip(original + noise(hash, 3));
      3: return clip(original + noise(hash, 40));
      default: return hash[7:0];
    endcase
  endfunction

  function automatic int amplitude(logic [31:0] code);
    case (code % 7)
      0: return 0;
      1: return 1;
      2: return 4;
      3: return 16;
      4: return 48;
      5: return 128;
      default: return 255;
    endcase
  endfunction

  function automatic logic [31:0] ordinary_prediction(int mb, int block, int candidate, int beat);
    logic [31:0] word;
    int spread;
    spread = amplitude(mix(mb, block, candidate, KIND_PRED));
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = clip(int'(original_sample(mb, block, beat, lane))
                               + noise(mix(mb * 8 + candidate, block, beat * 4 + lane, KIND_PRED), spread));
    end
    return word;
  endfunction

  function automatic logic [31:0] difference_prediction(int mb, int block, int candidate, int beat);
    logic [31:0] word;
    int spread;
    spread = amplitude(mix(mb, block, candidate, KIND_DIFF));
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = clip(int'(original_sample(mb, block, beat, lane)) - int'(background_sample(mb, block, beat, lane))
                               + 128 + noise(mix(mb * 8 + candidate, block, beat * 4 + lane, KIND_DIFF), spread));
    end
    return word;
  endfunction

  function automatic logic [63:0] source_word(int mb, int beat);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = original_sample(mb, beat / 16, beat % 16, lane);
      word[32 + 8*lane +: 8] = background_sample(mb, beat / 16, beat % 16, lane);
    end
    return word;
  endfunction

  // PHASES OF BACK-PRESSURE AND GAPS
  // Each port draws a percentage and holds it for a random number of cycles.
  localparam int PHASE_SRC = 0;
  localparam int PHASE_CAND = 1;
  localparam int PHASE_REC = 2;
  localparam int PHASE_LVL = 3;
  localparam int PHASE_BREADY = 4;
  localparam int PHASE_RREADY = 5;

  int phase_percent [6];
  int phase_left [6];

  function automatic bit phase_draw(int port);
    int input_choices [6] = '{100, 100, 90, 60, 30, 10};
    int output_choices [8] = '{100, 100, 95, 75, 50, 25, 10, 0};
    if (phase_left[port] == 0) begin
      if (port == PHASE_SRC || port == PHASE_CAND) begin
        phase_percent[port] = input_choices[below(6)];
        phase_left[port] = 50 + below(1500);
      end else begin
        phase_percent[port] = output_choices[below(8)];
        phase_left[port] = (phase_percent[port] == 0) ? 1 + below(400) : 50 + below(2000);
      end
    end
    phase_left[port]--;
    return chance(phase_percent[port]);
  endfunction

  // SAMPLED HANDSHAKES
  bit src_fire;
  bit cand_fire;
  bit axil_edge_next;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  bit b_error;
  bit r_error;

  task automatic sample_ports();
    src_fire = src_valid & src_ready;
    cand_fire = cand_valid & cand_ready;
    if (rec_valid & rec_ready) begin
      rec_beats++;
      if (rec_last) rec_blocks++;
    end
    if (lvl_valid & lvl_ready) begin
      lvl_beats++;
      if (lvl_last) lvl_blocks++;
    end
    if (src_fire) src_beats++;
    if (src_fire && core_watch) begin
      core_watch = 0;
      if (first_src_min < 0 || cycle - core_release_cycle < first_src_min) first_src_min = cycle - core_release_cycle;
      if (cycle - core_release_cycle > first_src_max) first_src_max = cycle - core_release_cycle;
    end
    if (cand_fire) cand_beats++;

    // axil_clk toggles at every rising edge of clk
    axil_edge_next = !axil_clk;
    aw_fire = axil_edge_next & s_axil_awvalid & s_axil_awready;
    w_fire = axil_edge_next & s_axil_wvalid & s_axil_wready;
    b_fire = axil_edge_next & s_axil_bvalid & s_axil_bready;
    ar_fire = axil_edge_next & s_axil_arvalid & s_axil_arready;
    r_fire = axil_edge_next & s_axil_rvalid & s_axil_rready;
    if ((aw_fire || ar_fire) && axil_watch) begin
      axil_watch = 0;
      if (first_axil_min < 0 || cycle - axil_release_cycle < first_axil_min) first_axil_min = cycle - axil_release_cycle;
      if (cycle - axil_release_cycle > first_axil_max) first_axil_max = cycle - axil_release_cycle;
    end
    b_error = s_axil_bresp != 2'b00;
    r_error = s_axil_rresp != 2'b00;
  endtask

  // RESETS
  int reset_wait;
  int core_low_left;
  int axil_low_left;
  bit drop_streams;           // streams withdraw their beats while rst_n is low
  bit drop_axil;              // the master withdraws its requests while axil_rst_n is low
  int next_mb;
  int core_release_cycle;
  int axil_release_cycle;
  bit core_watch;
  bit axil_watch;
  bit restart_core_pending;
  bit restart_axil_pending;

  task automatic schedule_next_reset();
    reset_wait = chance(15) ? 20 + below(200) : 300 + below(7000);
  endtask

  function automatic int reset_length(int minimum);
    if (chance(40)) return minimum;
    if (chance(70)) return minimum + 1 + below(6);
    return minimum + below(120);
  endfunction

  task automatic start_resets();
    int core_length;
    int axil_length;
    int kind;
    kind = below(3);
    if (axil_clk) resets_axil_high++;
    else resets_axil_low++;
    drop_streams = chance(50);
    drop_axil = chance(50);
    if (kind == 0) begin
      core_length = reset_length(CORE_RESET_MIN);
      rst_n = 1'b0;
      core_low_left = core_length;
      core_resets++;
    end else if (kind == 1) begin
      axil_length = reset_length(AXIL_RESET_MIN);
      axil_rst_n = 1'b0;
      axil_low_left = 2 * axil_length;
      axil_resets++;
    end else begin
      axil_length = reset_length(AXIL_RESET_MIN);
      core_length = 2 * axil_length;
      if (chance(30)) core_length = core_length + below(12);
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      core_low_left = core_length;
      axil_low_left = 2 * axil_length;
      both_resets++;
    end
    if ((kind == 0 && core_length == CORE_RESET_MIN) || (kind != 0 && axil_length == AXIL_RESET_MIN
        && (kind == 1 || core_length == 2 * AXIL_RESET_MIN))) resets_at_minimum++;
    schedule_next_reset();
  endtask

  // SOURCE STREAM
  int src_mb;
  int src_beat;

  task automatic offer_source(bit force_valid);
    src_valid = force_valid || !stream_gaps || phase_draw(PHASE_SRC);
    src_data = source_word(src_mb, src_beat);
    src_last = (src_beat == MB_BEATS - 1);
    if (protocol_errors && chance_per_mille(1)) begin
      src_last = !src_last;
      injected_errors++;
    end
  endtask

  task automatic drive_source();
    if (src_fire) begin
      src_beat++;
      if (src_beat == MB_BEATS) begin
        src_beat = 0;
        src_mb++;
      end
    end
    if (!rst_n && drop_streams) src_valid = 1'b0;
    else if (!(src_valid && !src_fire)) offer_source(1'b0);
  endtask

  // CANDIDATE STREAM
  int cand_mb;
  int cand_block;
  int cand_index;
  int cand_count;
  int cand_beat;
  bit cand_after_reset;       // no framing error on the first macroblock after a reset

  function automatic int candidate_count();
    if (protocol_errors && chance(4)) return SAMPLES_PER_CYCLE + 1;
    if (full_candidates) return SAMPLES_PER_CYCLE;
    return 1 + below(SAMPLES_PER_CYCLE);
  endfunction

  task automatic offer_candidate(bit force_valid);
    logic [7:0] tag;
    logic [3:0] mode;
    bit mb_start;
    cand_valid = force_valid || !stream_gaps || phase_draw(PHASE_CAND);
    cand_data[31:0] = ordinary_prediction(cand_mb, cand_block, cand_index, cand_beat);
    cand_data[63:32] = difference_prediction(cand_mb, cand_block, cand_index, cand_beat);
    mb_start = (cand_block == 0 && cand_index == 0);
    mode = 4'(mix(cand_mb, cand_block, cand_index, KIND_MODE));
    tag = {2'b00, mb_start, cand_index == cand_count - 1, mode};
    if (protocol_errors && !cand_after_reset && cand_beat == 0 && chance(2)) begin
      tag[5] = !tag[5];
      injected_errors++;
    end
    // The tag is read on first beats only, so other beats carry noise there
    if (cand_beat != 0 && (protocol_errors || stream_gaps)) tag = 8'(random_word());
    cand_data[71:64] = tag;
  endtask

  task automatic drive_candidates();
    if (cand_fire) begin
      cand_beat++;
      if (cand_beat == 16) begin
        cand_beat = 0;
        cand_index++;
        if (cand_index == cand_count) begin
          cand_index = 0;
          cand_block++;
          if (cand_block == 6) begin
            cand_block = 0;
            cand_mb++;
            cand_after_reset = 0;
          end
          cand_count = candidate_count();
        end
      end
    end
    if (!rst_n && drop_streams) cand_valid = 1'b0;
    else if (!(cand_valid && !cand_fire)) offer_candidate(1'b0);
  endtask

  // Both streams start again at a macroblock start, with a beat offered in
  // the first cycle after the reset.
  task automatic restart_streams();
    next_mb = ((src_mb > cand_mb) ? src_mb : cand_mb) + 1;
    src_mb = next_mb;
    src_beat = 0;
    cand_mb = next_mb;
    cand_block = 0;
    cand_index = 0;
    cand_beat = 0;
    cand_count = candidate_count();
    cand_after_reset = 1;
    offer_source(1'b1);
    offer_candidate(1'b1);
  endtask

  // AXI4-LITE MASTER
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  write_t config_writes [$];

  typedef enum int {IDLE, REQUEST, RESPONSE} access_state_t;

  access_state_t write_state;
  access_state_t read_state;
  int write_gap;
  int read_gap;
  int aw_delay;
  int w_delay;
  int ar_delay;
  bit aw_done;
  bit w_done;

  function automatic logic [31:0] settings_value(logic [11:0] address);
    logic [31:0] value;
    case (address)
      ADDR_QP: value = 32'(below(64));
      ADDR_LAMBDA: value = chance(50) ? 32'(below(64)) : 32'(16'(random_word()));
      ADDR_RATE_WEIGHTS: value = chance(50) ? 32'(below(16)) | (32'(below(16)) << 8) : 32'(16'(random_word()));
      ADDR_STATIC_SAD: value = chance(30) ? 32'd0 : chance(30) ? 32'(below(800)) : chance(50) ? 32'd16383 : 32'(below(16384));
      default: value = 32'(below(8));
    endcase
    if (chance(10)) value = value | (random_word() & 32'hFFFF_C000);
    return value;
  endfunction

  task automatic queue_configuration();
    config_writes.delete();
    foreach (SETTINGS_ADDRESSES[k]) begin
      config_writes.push_back('{SETTINGS_ADDRESSES[k], settings_value(SETTINGS_ADDRESSES[k]), 4'b1111});
    end
    config_writes.push_back('{ADDR_CTRL, 32'd1, 4'b1111});
  endtask

  function automatic write_t random_write();
    write_t access;
    int pick;
    pick = below(100);
    access.strobe = 4'b1111;
    if (pick < 35) begin
      access.address = SETTINGS_ADDRESSES[below(5)];
      access.data = settings_value(access.address);
    end else if (pick < 42) begin
      access.address = ADDR_CTRL;
      access.data = chance(70) ? 32'd1 : random_word();
    end else if (pick < 52) begin
      access.address = ADDR_STATUS;
      access.data = random_word();
    end else if (pick < 72) begin
      access.address = ADDR_COUNTERS + 12'(4 * below(6));
      access.data = random_word();
    end else if (pick < 86) begin
      access.address = 12'(random_word());
      access.data = random_word();
    end else begin
      access.address = REGISTER_ADDRESSES[below(13)];
      access.data = settings_value(access.address);
      access.strobe = 4'(random_word());
    end
    return access;
  endfunction

  function automatic logic [11:0] random_read_address();
    if (chance(85)) return REGISTER_ADDRESSES[below(13)];
    return 12'(random_word());
  endfunction

  function automatic logic [12:0] register_bit(logic [11:0] address);
    logic [12:0] found;
    found = '0;
    foreach (REGISTER_ADDRESSES[k]) begin
      if (REGISTER_ADDRESSES[k] == address) found[k] = 1'b1;
    end
    return found;
  endfunction

  function automatic int request_delay();
    if (!axil_traffic || chance(50)) return 0;
    return 1 + below(chance(80) ? 3 : 12);
  endfunction

  function automatic int access_gap();
    if (!axil_traffic) return 0;
    if (chance(40)) return 0;
    return below(chance(80) ? 8 : 200);
  endfunction

  task automatic begin_write(int delay_aw, int delay_w);
    write_t access;
    if (config_writes.size() > 0) access = config_writes.pop_front();
    else access = random_write();
    s_axil_awaddr = access.address;
    s_axil_wdata = access.data;
    s_axil_wstrb = access.strobe;
    aw_delay = delay_aw;
    w_delay = delay_w;
    aw_done = 0;
    w_done = 0;
    s_axil_awvalid = (aw_delay == 0);
    s_axil_wvalid = (w_delay == 0);
    write_state = REQUEST;
  endtask

  task automatic begin_read(int delay_ar);
    s_axil_araddr = random_read_address();
    ar_delay = delay_ar;
    s_axil_arvalid = (ar_delay == 0);
    read_state = REQUEST;
  endtask

  task automatic idle_master();
    write_state = IDLE;
    read_state = IDLE;
    write_gap = 0;
    read_gap = 0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Called just after each rising edge of axil_clk
  task automatic drive_master();
    bit writes_wanted;
    bit reads_wanted;
    writes_wanted = axil_traffic || config_writes.size() > 0;
    reads_wanted = axil_traffic;

    // WRITE CHANNELS
    case (write_state)
      IDLE: begin
        if (write_gap > 0) write_gap--;
        else if (writes_wanted) begin_write(request_delay(), request_delay());
      end
      REQUEST: begin
        if (aw_fire) aw_done = 1;
        if (w_fire) w_done = 1;
        if (aw_delay > 0) aw_delay--;
        if (w_delay > 0) w_delay--;
        s_axil_awvalid = !aw_done && aw_delay == 0;
        s_axil_wvalid = !w_done && w_delay == 0;
        if (aw_done && w_done) begin
          write_state = RESPONSE;
          s_axil_bready = !axil_traffic || phase_draw(PHASE_BREADY);
        end
      end
      RESPONSE: begin
        if (b_fire) begin
          axil_writes++;
          if (b_error) axil_errors++;
          else registers_written = registers_written | register_bit(s_axil_awaddr);
          s_axil_bready = 1'b0;
          write_state = IDLE;
          write_gap = access_gap();
          if (write_gap == 0 && writes_wanted) begin_write(request_delay(), request_delay());
        end else begin
          s_axil_bready = !axil_traffic || phase_draw(PHASE_BREADY);
        end
      end
    endcase

    // READ CHANNELS
    case (read_state)
      IDLE: begin
        if (read_gap > 0) read_gap--;
        else if (reads_wanted) begin_read(request_delay());
      end
      REQUEST: begin
        if (ar_fire) begin
          s_axil_arvalid = 1'b0;
          read_state = RESPONSE;
          s_axil_rready = phase_draw(PHASE_RREADY);
        end else begin
          if (ar_delay > 0) ar_delay--;
          s_axil_arvalid = ar_delay == 0;
        end
      end
      RESPONSE: begin
        if (r_fire) begin
          axil_reads++;
          if (r_error) axil_errors++;
          else registers_read = registers_read | register_bit(s_axil_araddr);
          s_axil_rready = 1'b0;
          read_state = IDLE;
          read_gap = access_gap();
          if (read_gap == 0 && reads_wanted) begin_read(request_delay());
        end else begin
          s_axil_rready = phase_draw(PHASE_RREADY);
        end
      end
    endcase
  endtask

  // After an AXI reset the master offers a write and a read in the first
  // cycle, with the settings again in front of the write queue.
  task automatic restart_master();
    idle_master();
    queue_configuration();
    begin_write(0, 0);
    if (axil_traffic) begin_read(0);
  endtask

  // ONE CYCLE
  task automatic drive_inputs();
    // Resets
    if (core_low_left > 0) begin
      core_low_left--;
      if (core_low_left == 0) begin
        rst_n = 1'b1;
        core_release_cycle = cycle;
        core_watch = 1;
      end
    end
    if (axil_low_left > 0) begin
      axil_low_left--;
      if (axil_low_left == 0) begin
        axil_rst_n = 1'b1;
        axil_release_cycle = cycle;
        axil_watch = 1;
      end
    end

    // Streams
    if (rst_n && core_low_left == 0 && restart_core_pending) begin
      restart_core_pending = 0;
      restart_streams();
      if (axil_rst_n) begin
        queue_configuration();
        if (write_state == IDLE) begin_write(0, 0);
      end
    end else begin
      drive_source();
      drive_candidates();
    end

    // Output ports
    rec_ready = !output_stalls || phase_draw(PHASE_REC);
    lvl_ready = !output_stalls || phase_draw(PHASE_LVL);
    scan_in = 8'(random_word());

    // AXI master
    if (axil_rst_n && restart_axil_pending) begin
      restart_axil_pending = 0;
      restart_master();
    end else if (!axil_rst_n && drop_axil) begin
      idle_master();
    end else if (axil_clk) begin
      drive_master();
    end

    // New resets
    if (reset_events && rst_n && axil_rst_n) begin
      if (reset_wait > 0) reset_wait--;
      else begin
        start_resets();
        if (!rst_n) restart_core_pending = 1;
        if (!axil_rst_n) restart_axil_pending = 1;
        if (!rst_n && drop_streams) begin
          src_valid = 1'b0;
          cand_valid = 1'b0;
        end
        if (!axil_rst_n && drop_axil) idle_master();
      end
    end
  endtask

  // MAIN LOOP
  // Inputs change at the falling edge of clk. Every port is sampled and
  // compared shortly before the rising edge, when it has settled.
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("test_mode=%d", held_test_mode)) held_test_mode = 0;
    if (!$value$plusargs("scan_en=%d", held_scan_en)) held_scan_en = 0;

    random_state = {32'(seed), 32'h5EED_0000 ^ 32'(seed)};
    data_key = random_word();
    stream_gaps = scenario != "workload";
    output_stalls = scenario != "workload";
    axil_traffic = scenario == "axil" || scenario == "resets" || scenario == "mixed";
    reset_events = scenario == "resets" || scenario == "mixed";
    protocol_errors = scenario == "mixed";
    full_candidates = scenario == "workload";
    if (scenario != "workload" && scenario != "backpressure" && scenario != "axil" && scenario != "resets"
        && scenario != "mixed") begin
      $display("LOCKSTEP FAIL unknown scenario %s", scenario);
      $fatal(1);
    end

    // Both resets from the start, at the specification's minimum length
    finished = 1'b0;
    sample_strobe = 1'b0;
    clk = 1'b0;
    axil_clk = 1'b0;
    test_mode = 1'(held_test_mode);
    scan_en = 1'(held_scan_en);
    scan_in = 8'd0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_low_left = 2 * AXIL_RESET_MIN;
    axil_low_left = 2 * AXIL_RESET_MIN;
    both_resets = 1;
    resets_at_minimum = 1;
    restart_core_pending = 1;
    restart_axil_pending = 1;
    drop_streams = 1;
    drop_axil = 1;
    src_valid = 1'b0;
    src_data = '0;
    src_last = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    rec_ready = 1'b1;
    lvl_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    idle_master();
    src_mb = 0;
    cand_mb = 0;
    foreach (phase_left[port]) phase_left[port] = 0;
    registers_read = '0;
    registers_written = '0;
    first_src_min = -1;
    first_axil_min = -1;
    schedule_next_reset();

    for (cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      drive_inputs();
      #(PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      sample_ports();
      sample_strobe = 1'b1;
      #(SAMPLE_LEAD_NS);
      sample_strobe = 1'b0;
      clk = 1'b1;
      axil_clk = !axil_clk;
    end
    #(PERIOD_NS / 2.0);
    finished = 1'b1;
  end

endmodule
