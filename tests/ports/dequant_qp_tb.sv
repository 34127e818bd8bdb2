`timescale 1ns/1ps

`ifndef RDO_SAMPLES_PER_CYCLE
  `define RDO_SAMPLES_PER_CYCLE 2
`endif

module dequant_qp_tb;

  localparam int SAMPLES_PER_CYCLE = `RDO_SAMPLES_PER_CYCLE;
  localparam real PERIOD_NS = 7.0;
  localparam real SKEW = 0.1;
  localparam int STREAM_TIMEOUT = 5000;
  localparam int AXIL_TIMEOUT = 40;
  localparam int MAX_REPORTS = 20;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_QP = 12'h010;

  localparam int BACKGROUND = 128;

  // ARITHMETIC OF THE SPECIFICATION
  // AVS matrix, row k is basis vector k
  localparam int T [8][8] = '{
    '{ 8,   8,   8,   8,   8,   8,   8,   8},
    '{10,   9,   6,   2,  -2,  -6,  -9, -10},
    '{10,   4,  -4, -10, -10,  -4,   4,  10},
    '{ 9,  -2, -10,  -6,   6,  10,   2,  -9},
    '{ 8,  -8,  -8,   8,   8,  -8,  -8,   8},
    '{ 6, -10,   2,   9,  -9,  -2,  10,  -6},
    '{ 4, -10,  10,  -4,  -4,  10, -10,   4},
    '{ 2,  -6,   9, -10,  10,  -9,   6,  -2}};

  localparam int QTAB [8] = '{32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867};

  // Position scale by class pair (v % 4, u % 4)
  localparam int POSITION_SCALE [4][4] = '{
    '{32768, 37958, 36158, 37958},
    '{37958, 43969, 41884, 43969},
    '{36158, 41884, 39898, 41884},
    '{37958, 43969, 41884, 43969}};

  // The AVS decoder's dequantizer scale and shift, typed for the QPs of this
  // test only. At each of these QPs the decoder's pair differs from the scale
  // of QP % 8 with the shift 14 - QP / 8.
  function automatic void decoder_dequant(input int qp, output int scale, output int shift);
    case (qp)
      1: begin scale = 36061; shift = 14; end
      6: begin scale = 55437; shift = 14; end
      7: begin scale = 60424; shift = 14; end
      8: begin scale = 32932; shift = 13; end
      12: begin scale = 46177; shift = 13; end
      16: begin scale = 65535; shift = 13; end
      22: begin scale = 55027; shift = 12; end
      28: begin scale = 46382; shift = 11; end
      63: begin scale = 60099; shift = 7; end
      default: $fatal(1, "no decoder table entry typed for QP %0d", qp);
    endcase
  endfunction

  typedef int block_t [8][8];

  class spec_arithmetic;

    static function automatic int clip(input int value);
      return value < 0 ? 0 : (value > 255 ? 255 : value);
    endfunction

    static function automatic int clip16(input longint value);
      return value < -32768 ? -32768 : (value > 32767 ? 32767 : int'(value));
    endfunction

    static function automatic int zigzag_index(input int v, input int u);
      int index;
      index = 0;
      for (int d = 0; d < 15; d++) begin
        for (int step = 0; step < 8; step++) begin
          int row;
          row = (d % 2 == 1) ? step : d - step;
          if (row >= 0 && row < 8 && d - row >= 0 && d - row < 8) begin
            if (row == v && d - row == u) return index;
            index++;
          end
        end
      end
      return -1;
    endfunction

    // Levels of the residual X at QP
    static function automatic void quantize(input block_t residual, input int qp, output block_t level);
      block_t row_pass;
      int q;
      int s;
      longint rounding;
      q = qp % 8;
      s = 18 + qp / 8;
      rounding = longint'(85) << (s - 8);
      for (int i = 0; i < 8; i++) begin
        for (int u = 0; u < 8; u++) begin
          row_pass[i][u] = 0;
          for (int j = 0; j < 8; j++) row_pass[i][u] += residual[i][j] * T[u][j];
        end
      end
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          int coefficient;
          longint constant;
          longint magnitude;
          coefficient = 0;
          for (int i = 0; i < 8; i++) coefficient += T[v][i] * row_pass[i][u];
          coefficient = (coefficient + 32) >>> 6;
          constant = (longint'(QTAB[q]) * POSITION_SCALE[v % 4][u % 4] + (longint'(1) << 14)) >>> 15;
          magnitude = ((coefficient < 0 ? -coefficient : coefficient) * constant + rounding) >>> s;
          level[v][u] = coefficient < 0 ? -int'(magnitude) : int'(magnitude);
        end
      end
    endfunction

    // Decoder's dequantizer and inverse transform, horizontal pass first
    static function automatic void decode(input block_t level, input int qp, output block_t error);
      block_t weight;
      block_t horizontal;
      int scale;
      int shift;
      decoder_dequant(qp, scale, shift);
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          weight[v][u] = clip16((longint'(level[v][u]) * scale + (longint'(1) << (shift - 1))) >>> shift);
        end
      end
      for (int v = 0; v < 8; v++) begin
        for (int j = 0; j < 8; j++) begin
          longint sum;
          sum = 0;
          for (int u = 0; u < 8; u++) sum += longint'(weight[v][u]) * T[u][j];
          horizontal[v][j] = int'((sum + 4) >>> 3);
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          longint sum;
          sum = 0;
          for (int v = 0; v < 8; v++) sum += longint'(T[v][i]) * horizontal[v][j];
          error[i][j] = int'((sum + 64) >>> 7);
        end
      end
    endfunction

  endclass

  // CASES
  // One macroblock per QP. Every block has one candidate whose ordinary and
  // difference predictions are both the flat value PREDICTION, so with a flat
  // background of 128 both forms see the residual original - prediction and
  // the ordinary form wins the tie. A block is flat at prediction + residual,
  // or a ramp around that value, which also gives levels away from DC.
  typedef struct {
    int prediction;
    int residual;
    bit ramp;
  } block_case_t;

  typedef struct {
    int qp;
    block_case_t blocks [6];
  } macroblock_case_t;

  localparam int CASES = 9;
  macroblock_case_t cases [CASES];

  initial begin
    cases[0] = '{1, '{'{100, 50, 0}, '{100, 53, 0}, '{150, -100, 0}, '{150, -97, 0}, '{100, 20, 0}, '{110, 0, 1}}};
    cases[1] = '{6, '{'{100, 71, 0}, '{100, 75, 0}, '{150, -95, 0}, '{150, -99, 0}, '{100, 30, 0}, '{110, 0, 1}}};
    cases[2] = '{7, '{'{100, 82, 0}, '{150, -93, 0}, '{100, 85, 0}, '{150, -96, 0}, '{100, 10, 0}, '{110, 0, 1}}};
    cases[3] = '{8, '{'{100, 94, 0}, '{100, 95, 0}, '{100, 96, 0}, '{150, -50, 0}, '{100, 40, 0}, '{110, 0, 1}}};
    cases[4] = '{12, '{'{100, 101, 0}, '{150, -97, 0}, '{150, -90, 0}, '{100, 102, 0}, '{100, 60, 0}, '{110, 0, 1}}};
    cases[5] = '{16, '{'{100, 50, 0}, '{150, -100, 0}, '{100, 77, 0}, '{150, -33, 0}, '{100, 90, 0}, '{110, 0, 1}}};
    cases[6] = '{22, '{'{100, 35, 0}, '{150, -98, 0}, '{100, 40, 0}, '{150, -87, 0}, '{100, 56, 0}, '{110, 0, 1}}};
    cases[7] = '{28, '{'{100, 25, 0}, '{150, -91, 0}, '{100, 26, 0}, '{150, -50, 0}, '{100, 66, 0}, '{110, 0, 1}}};
    cases[8] = '{63, '{'{100, 90, 0}, '{150, -100, 0}, '{100, 5, 0}, '{100, 50, 0}, '{150, -20, 0}, '{110, 0, 1}}};
  end

  function automatic int original_sample(input block_case_t block, input int i, input int j);
    if (block.ramp) return block.prediction + block.residual + 7 * j - 5 * i;
    return block.prediction + block.residual;
  endfunction

  function automatic int mode_number(input int qp, input int block);
    return (qp + 3 * block) % 16;
  endfunction

  // CLOCKS
  logic clk;
  logic axil_clk;
  bit axil_phase;
  int cycle;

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

  // REPORTING
  int errors = 0;
  int checked = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("PORTS ERROR dequant_qp cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_equal(string item, logic [63:0] actual, logic [63:0] expected);
    checked++;
    if (actual !== expected) mismatch($sformatf("%s is 0x%0h, expected 0x%0h", item, actual, expected));
  endfunction

  // Inputs change a skew after a rising edge of clk and outputs are sampled at
  // the falling edge before the next one.
  task automatic after_edge();
    @(posedge clk);
    #(SKEW);
  endtask

  // Falling edge of clk before a rising edge of axil_clk
  task automatic axil_sample();
    do @(negedge clk); while (axil_clk);
  endtask

  // AXI MASTER
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit accepted;
    axil_sample();
    @(posedge clk);
    #(SKEW);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    waited = 0;
    do begin
      axil_sample();
      accepted = s_axil_awready && s_axil_wready;
      after_edge();
      if (++waited > AXIL_TIMEOUT) $fatal(1, "PORTS FAIL dequant_qp: write to 0x%03h never accepted", address);
    end while (!accepted);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    waited = 0;
    do begin
      axil_sample();
      accepted = s_axil_bvalid;
      if (accepted) expect_equal($sformatf("response to the write of 0x%03h", address), s_axil_bresp, 0);
      after_edge();
      if (++waited > AXIL_TIMEOUT) $fatal(1, "PORTS FAIL dequant_qp: no response to the write of 0x%03h", address);
    end while (!accepted);
  endtask

  // STREAM DRIVERS
  task automatic send_source(input macroblock_case_t mb);
    int waited;
    bit taken;
    for (int beat = 0; beat < 96; beat++) begin
      int block;
      int row;
      int column;
      block = beat / 16;
      row = (beat % 16) / 2;
      column = 4 * (beat % 2);
      for (int k = 0; k < 4; k++) begin
        src_data[8 * k +: 8] = 8'(original_sample(mb.blocks[block], row, column + k));
        src_data[32 + 8 * k +: 8] = 8'(BACKGROUND);
      end
      src_last = beat == 95;
      src_valid = 1;
      waited = 0;
      do begin
        @(negedge clk);
        taken = src_ready;
        after_edge();
        if (++waited > STREAM_TIMEOUT) $fatal(1, "PORTS FAIL dequant_qp: source beat %0d never accepted", beat);
      end while (!taken);
    end
    src_valid = 0;
    src_last = 0;
  endtask

  task automatic send_candidates(input macroblock_case_t mb);
    int waited;
    bit taken;
    for (int block = 0; block < 6; block++) begin
      for (int beat = 0; beat < 16; beat++) begin
        for (int k = 0; k < 4; k++) begin
          cand_data[8 * k +: 8] = 8'(mb.blocks[block].prediction);
          cand_data[32 + 8 * k +: 8] = 8'(mb.blocks[block].prediction);
        end
        cand_data[71:64] = 8'd0;
        if (beat == 0) cand_data[71:64] = {2'b00, block == 0, 1'b1, 4'(mode_number(mb.qp, block))};
        cand_valid = 1;
        waited = 0;
        do begin
          @(negedge clk);
          taken = cand_ready;
          after_edge();
          if (++waited > STREAM_TIMEOUT) $fatal(1, "PORTS FAIL dequant_qp: candidate beat %0d of block %0d never accepted",
                                                beat, block);
        end while (!taken);
      end
    end
    cand_valid = 0;
  endtask

  // STREAM COLLECTORS
  logic [32:0] rec_beats [$];         // {rec_bg, rec_last, rec_data}
  logic [32:0] lvl_beats [$];         // {lvl_last, lvl_data}

  always @(negedge clk) begin
    if (rst_n && rec_valid && rec_ready) rec_beats.push_back({rec_bg, rec_last, rec_data});
    if (rst_n && lvl_valid && lvl_ready) lvl_beats.push_back({lvl_last, lvl_data});
  end

  task automatic wait_outputs(input int rec_count, input int lvl_count);
    int waited;
    waited = 0;
    while (rec_beats.size() < rec_count || lvl_beats.size() < lvl_count) begin
      @(negedge clk);
      if (++waited > STREAM_TIMEOUT) begin
        $fatal(1, "PORTS FAIL dequant_qp: %0d of %0d reconstruction and %0d of %0d level beats after %0d cycles",
               rec_beats.size(), rec_count, lvl_beats.size(), lvl_count, waited);
      end
    end
  endtask

  // CHECKS
  int rec_items = 0;
  int level_items = 0;

  task automatic check_macroblock(input macroblock_case_t mb);
    int blocks_matched;
    blocks_matched = 0;
    for (int block = 0; block < 6; block++) begin
      int errors_before;
      block_t residual;
      block_t level;
      block_t error;
      int nonzero;
      int last_index;
      int sad;
      string where;
      where = $sformatf("QP %0d block %0d", mb.qp, block);
      errors_before = errors;
      sad = 0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          residual[i][j] = original_sample(mb.blocks[block], i, j) - mb.blocks[block].prediction;
          sad += original_sample(mb.blocks[block], i, j) > BACKGROUND ? original_sample(mb.blocks[block], i, j) - BACKGROUND
                                                                        : BACKGROUND - original_sample(mb.blocks[block], i, j);
        end
      end
      if (sad == 0) $fatal(1, "PORTS FAIL dequant_qp: %s is static, which this test does not expect", where);
      spec_arithmetic::quantize(residual, mb.qp, level);
      spec_arithmetic::decode(level, mb.qp, error);

      // Figures worked by hand for the first block at QP 1, which hold the
      // checker's own arithmetic to the decoder's.
      if (mb.qp == 1 && block == 0 && (level[0][0] != 367 || error[0][0] != 51 || error[7][7] != 51)) begin
        $fatal(1, "PORTS FAIL dequant_qp: checker gives level %0d and error %0d, worked values are 367 and 51",
               level[0][0], error[0][0]);
      end

      // Level block: header, 32 level beats, trailer
      nonzero = 0;
      last_index = 0;
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          if (level[v][u] != 0) begin
            nonzero++;
            if (spec_arithmetic::zigzag_index(v, u) > last_index) last_index = spec_arithmetic::zigzag_index(v, u);
          end
        end
      end
      for (int beat = 0; beat < 34; beat++) begin
        logic [32:0] actual;
        logic [32:0] expected;
        actual = lvl_beats.pop_front();
        if (beat == 0) begin
          expected = {1'b0, 16'd0, 1'b0, 3'(block), 4'(mode_number(mb.qp, block)), 1'b0, 1'b0, 6'(mb.qp)};
        end else if (beat == 33) begin
          expected = {1'b1, 16'd0, 2'b00, 6'(last_index), 1'b0, 7'(nonzero)};
        end else begin
          int word;
          int column;
          int row;
          word = (beat - 1) / 2;
          column = word / 2;
          row = 4 * (word % 2) + 2 * ((beat - 1) % 2);
          expected = {1'b0, 16'(level[row + 1][column]), 16'(level[row][column])};
        end
        expect_equal($sformatf("%s level beat %0d", where, beat), actual, expected);
        level_items++;
      end

      // Reconstruction block, ordinary form
      for (int beat = 0; beat < 16; beat++) begin
        logic [32:0] actual;
        logic [32:0] expected;
        int row;
        int column;
        actual = rec_beats.pop_front();
        row = beat / 2;
        column = 4 * (beat % 2);
        expected = {1'b0, beat == 15, 32'd0};
        for (int k = 0; k < 4; k++) begin
          expected[8 * k +: 8] = 8'(spec_arithmetic::clip(mb.blocks[block].prediction + error[row][column + k]));
        end
        expect_equal($sformatf("%s reconstruction beat %0d", where, beat), actual, expected);
        rec_items++;
      end
      if (errors == errors_before) blocks_matched++;
    end
    $display("PORTS TALLY dequant_qp QP %0d: %0d of 6 blocks as the decoder", mb.qp, blocks_matched);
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
    rst_n = 1;
    axil_rst_n = 1;
    repeat (10) after_edge();

    foreach (cases[index]) begin
      axil_write(ADDR_QP, 32'(cases[index].qp));
      axil_write(ADDR_CTRL, 32'd1);
      fork
        send_source(cases[index]);
        send_candidates(cases[index]);
        wait_outputs(6 * 16, 6 * 34);
      join
      check_macroblock(cases[index]);
    end

    // Nothing beyond the expected beats
    repeat (200) @(negedge clk);
    expect_equal("extra reconstruction beats", rec_beats.size(), 0);
    expect_equal("extra level beats", lvl_beats.size(), 0);

    if (errors == 0 && rec_items == CASES * 96 && level_items == CASES * 204) begin
      $display("PORTS PASS dequant_qp SAMPLES_PER_CYCLE=%0d macroblocks=%0d reconstruction_beats=%0d level_beats=%0d",
               SAMPLES_PER_CYCLE, CASES, rec_items, level_items);
      $finish;
    end else begin
      $display("PORTS FAIL dequant_qp SAMPLES_PER_CYCLE=%0d errors=%0d of %0d items", SAMPLES_PER_CYCLE, errors, checked);
      $fatal(1, "dequant_qp failed");
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 200000.0);
    $fatal(1, "PORTS FAIL dequant_qp: watchdog expired at cycle %0d", cycle);
  end

endmodule
