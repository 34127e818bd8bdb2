package rdo_model;

  // SETTINGS AND REGISTER MAP
  typedef struct {
    int qp;
    int lambda;
    int rate_w_count;
    int rate_w_last;
    int static_sad;
    int bg_shift;
  } settings_t;

  typedef int block_t [8][8];

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_QP            = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA        = 12'h014;
  localparam logic [11:0] ADDR_RATE_WEIGHTS  = 12'h020;
  localparam logic [11:0] ADDR_STATIC_SAD    = 12'h024;
  localparam logic [11:0] ADDR_BG_SHIFT      = 12'h028;
  localparam logic [11:0] ADDR_BLOCKS        = 12'h040;
  localparam logic [11:0] ADDR_CANDIDATES    = 12'h044;
  localparam logic [11:0] ADDR_STATIC_BLOCKS = 12'h048;
  localparam logic [11:0] ADDR_BD_WINS       = 12'h04C;
  localparam logic [11:0] ADDR_SRC_ERRORS    = 12'h050;
  localparam logic [11:0] ADDR_CAND_ERRORS   = 12'h054;

  localparam int CNT_BLOCKS        = 0;
  localparam int CNT_CANDIDATES    = 1;
  localparam int CNT_STATIC_BLOCKS = 2;
  localparam int CNT_BD_WINS       = 3;
  localparam int CNT_SRC_ERRORS    = 4;
  localparam int CNT_CAND_ERRORS   = 5;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int BLOCKS_PER_MB = 6;
  localparam int BEATS_PER_BLOCK = 16;
  localparam int LEVEL_BEATS = 34;

  // TRANSFORM AND SCALE TABLES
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
  // AVS decoder's dequantizer scale and shift, by QP
  localparam int DQTAB [64] = '{
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099};
  localparam int DQSHIFT [64] = '{
    14, 14, 14, 14, 14, 14, 14, 14,
    13, 13, 13, 13, 13, 13, 13, 13,
    13, 12, 12, 12, 12, 12, 12, 12,
    11, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10,
    10,  9,  9,  9,  9,  9,  9,  9,
     9,  8,  8,  8,  8,  8,  8,  8,
     7,  7,  7,  7,  7,  7,  7,  7};

  // Position scale by class pair (v % 4, u % 4)
  localparam int PS_CLASS [4][4] = '{
    '{32768, 37958, 36158, 37958},
    '{37958, 43969, 41884, 43969},
    '{36158, 41884, 39898, 41884},
    '{37958, 43969, 41884, 43969}};

  function automatic settings_t settings_zero();
    settings_t s;
    s.qp = 0;
    s.lambda = 0;
    s.rate_w_count = 0;
    s.rate_w_last = 0;
    s.static_sad = 0;
    s.bg_shift = 0;
    return s;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("qp=%0d lambda=%0d w_count=%0d w_last=%0d static_sad=%0d bg_shift=%0d",
                     s.qp, s.lambda, s.rate_w_count, s.rate_w_last, s.static_sad, s.bg_shift);
  endfunction

  function automatic int clip8(longint x);
    if (x < 0) return 0;
    if (x > 255) return 255;
    return int'(x);
  endfunction

  function automatic int clip16(longint x);
    if (x < -32768) return -32768;
    if (x > 32767) return 32767;
    return int'(x);
  endfunction

  function automatic int abs_int(int x);
    return (x < 0) ? -x : x;
  endfunction

  // RESULT TYPES
  class rd_result;
    int significant;
    int last;
    longint distortion;
    longint rate;
    longint cost;
  endclass

  class candidate;
    int mode;
    block_t pred_ord;
    block_t pred_bd;
  endclass

  class block_result;
    int block_index;
    int winner;                 // candidate index
    int form;                   // 1: background difference
    int mode;
    bit is_static;
    int sad;
    longint cost_ord [$];
    longint cost_bd [$];
    block_t coef;
    block_t level;
    block_t recon;
    block_t update;
    block_t residual;           // inverse transform output
    int nonzero;
    int last_zigzag;
    int estimated_count;        // N and L of the winner's estimate
    int estimated_last;
    logic [31:0] lvl_beat [LEVEL_BEATS];
    logic lvl_last [LEVEL_BEATS];
    logic [31:0] rec_beat [$];
    logic rec_bg [$];
    logic rec_last [$];
  endclass

  // REFERENCE ARITHMETIC
  // Static methods rather than package functions, so that the simulator
  // compiles each once instead of expanding it at every call.
  class reference;

    // ZIGZAG ORDER
    // Walks the anti-diagonals as the order is defined rather than using a
    // closed form, so the table is an independent statement of the order.
    static function automatic int zigzag_index(int v, int u);
      int index;
      index = 0;
      for (int d = 0; d <= 14; d++) begin
        int v_low;
        int v_high;
        v_low = (d > 7) ? d - 7 : 0;
        v_high = (d < 7) ? d : 7;
        if (d % 2 == 1) begin
          for (int vv = v_low; vv <= v_high; vv++) begin
            if (vv == v && d - vv == u) return index;
            index++;
          end
        end else begin
          for (int vv = v_high; vv >= v_low; vv--) begin
            if (vv == v && d - vv == u) return index;
            index++;
          end
        end
      end
      return -1;
    endfunction

    // RESIDUALS
    static function automatic void residuals(input block_t orig, input block_t bg, input block_t pred_ord,
                                      input block_t pred_bd, output block_t res_ord, output block_t res_bd);
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          res_ord[i][j] = orig[i][j] - pred_ord[i][j];
          res_bd[i][j] = (orig[i][j] - bg[i][j]) - (pred_bd[i][j] - 128);
        end
      end
    endfunction

    // FORWARD TRANSFORM
    static function automatic void forward_transform(input block_t x, output block_t c);
      longint h [8][8];
      for (int i = 0; i < 8; i++) begin
        for (int u = 0; u < 8; u++) begin
          h[i][u] = 0;
          for (int j = 0; j < 8; j++) h[i][u] += longint'(x[i][j]) * T[u][j];
        end
      end
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          longint sum;
          sum = 0;
          for (int i = 0; i < 8; i++) sum += longint'(T[v][i]) * h[i][u];
          c[v][u] = int'((sum + 32) >>> 6);
        end
      end
    endfunction

    // QUANTIZER CONSTANTS BY QP AND CLASS PAIR
    // Filled once on first use; every later call is a table read.
    static bit tables_ready = 0;
    static int k_table [64][4][4];
    static int th_table [64][4][4];
    static int step_table [64][4][4];
    static longint dsig_table [64][4][4];

    static function automatic int position_scale(int v, int u);
      return PS_CLASS[v % 4][u % 4];
    endfunction

    static function automatic int distortion_weight(int v, int u);
      return (position_scale(v, u) + 64) >> 7;
    endfunction

    static function automatic int quant_shift(int qp);
      return 18 + qp / 8;
    endfunction

    static function automatic longint rounding_offset(int qp);
      return longint'(85) << (quant_shift(qp) - 8);
    endfunction

    static function automatic void fill_tables();
      for (int qp = 0; qp < 64; qp++) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            longint k;
            longint step;
            longint span;
            int s;
            s = quant_shift(qp);
            k = (longint'(QTAB[qp % 8]) * PS_CLASS[a][b] + (longint'(1) << 14)) >>> 15;
            span = (longint'(1) << s) - rounding_offset(qp);
            step = ((longint'(1) << (s + 4)) + k / 2) / k;
            k_table[qp][a][b] = int'(k);
            th_table[qp][a][b] = int'((span + k - 1) / k);
            step_table[qp][a][b] = int'(step);
            dsig_table[qp][a][b] = (step * step * ((PS_CLASS[a][b] + 64) >> 7) * (171 * 171 * 171 + 85 * 85 * 85)
                                    + 3 * (longint'(1) << 39)) / (3 * (longint'(1) << 40));
          end
        end
      end
      tables_ready = 1;
    endfunction

    static function automatic int quant_constant(int qp, int v, int u);
      if (!tables_ready) fill_tables();
      return k_table[qp][v % 4][u % 4];
    endfunction

    static function automatic int threshold(int qp, int v, int u);
      if (!tables_ready) fill_tables();
      return th_table[qp][v % 4][u % 4];
    endfunction

    static function automatic int quant_step(int qp, int v, int u);
      if (!tables_ready) fill_tables();
      return step_table[qp][v % 4][u % 4];
    endfunction

    static function automatic longint significant_distortion(int qp, int v, int u);
      if (!tables_ready) fill_tables();
      return dsig_table[qp][v % 4][u % 4];
    endfunction

    // Figures that the specification quotes from these tables
    static function automatic string table_mismatch();
      if (threshold(0, 0, 0) != 6 || threshold(63, 0, 0) != 1255) return "threshold range";
      if (threshold(24, 0, 0) != 43 || threshold(24, 1, 1) != 32) return "thresholds at QP 24";
      if (significant_distortion(0, 0, 0) != 7 || significant_distortion(63, 0, 0) != 393413)
        return "distortion constant range";
      if (quant_step(63, 0, 0) != 30048 || quant_constant(0, 1, 1) != 43969) return "step or constant limit";
      if (distortion_weight(0, 0) != 256 || distortion_weight(1, 1) != 344) return "distortion weights";
      return "";
    endfunction

    // RATE, DISTORTION AND COST
    static function automatic rd_result rate_distortion(input block_t c, input settings_t s);
      rd_result r;
      r = new();
      r.significant = 0;
      r.last = 0;
      r.distortion = 0;
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          if (abs_int(c[v][u]) >= threshold(s.qp, v, u)) begin
            int zz;
            zz = zigzag_index(v, u);
            r.significant++;
            if (zz + 1 > r.last) r.last = zz + 1;
            r.distortion += significant_distortion(s.qp, v, u);
          end else begin
            r.distortion += (longint'(c[v][u]) * c[v][u] * distortion_weight(v, u)) >>> 8;
          end
        end
      end
      r.rate = longint'(s.rate_w_count) * r.significant + longint'(s.rate_w_last) * r.last;
      r.cost = r.distortion + longint'(s.lambda) * r.rate;
      return r;
    endfunction

    // QUANTIZER AND DEQUANTIZER
    static function automatic int quantize(int c, int qp, int v, int u);
      longint magnitude;
      magnitude = (longint'(abs_int(c)) * quant_constant(qp, v, u) + rounding_offset(qp)) >>> quant_shift(qp);
      return (c < 0) ? -int'(magnitude) : int'(magnitude);
    endfunction

    static function automatic int dequantize(int level, int qp);
      int t;
      t = DQSHIFT[qp];
      return clip16((longint'(level) * DQTAB[qp] + (longint'(1) << (t - 1))) >>> t);
    endfunction

    // INVERSE TRANSFORM (HORIZONTAL FIRST)
    static function automatic void inverse_transform(input block_t w, output block_t e);
      longint g [8][8];
      for (int v = 0; v < 8; v++) begin
        for (int j = 0; j < 8; j++) begin
          longint sum;
          sum = 0;
          for (int u = 0; u < 8; u++) sum += longint'(w[v][u]) * T[u][j];
          g[v][j] = (sum + 4) >>> 3;
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          longint sum;
          sum = 0;
          for (int v = 0; v < 8; v++) sum += longint'(T[v][i]) * g[v][j];
          e[i][j] = int'((sum + 64) >>> 7);
        end
      end
    endfunction

    static function automatic int background_update(int rec, int bg, int shift);
      int delta;
      delta = rec - bg;
      return bg + ((delta + ((1 << shift) >> 1)) >>> shift);
    endfunction

    // BEAT PACKING
    static function automatic logic [31:0] pack_row_beat(input block_t x, int beat);
      logic [31:0] word;
      int row;
      int column;
      row = beat / 2;
      column = 4 * (beat % 2);
      for (int k = 0; k < 4; k++) word[8*k +: 8] = 8'(x[row][column + k]);
      return word;
    endfunction

    static function automatic block_result evaluate_block(input block_t orig, input block_t bg, input candidate cands [$],
                                                   input settings_t s, input int block_index);
      block_result r;
      block_t res_ord;
      block_t res_bd;
      block_t coef_ord;
      block_t coef_bd;
      block_t best_coef [2];
      longint best_cost [2];
      int best_index [2];
      rd_result best_rd [2];
      block_t w;
      block_t e;
      candidate win;

      r = new();
      r.block_index = block_index;

      // EVALUATION
      for (int k = 0; k < cands.size(); k++) begin
        rd_result rd_ord;
        rd_result rd_bd;
        residuals(orig, bg, cands[k].pred_ord, cands[k].pred_bd, res_ord, res_bd);
        forward_transform(res_ord, coef_ord);
        forward_transform(res_bd, coef_bd);
        rd_ord = rate_distortion(coef_ord, s);
        rd_bd = rate_distortion(coef_bd, s);
        if (rd_ord.cost >= 64'h1_0000_0000 || rd_bd.cost >= 64'h1_0000_0000)
          $error("model: cost exceeds 32 bits");
        r.cost_ord.push_back(rd_ord.cost);
        r.cost_bd.push_back(rd_bd.cost);
        if (k == 0 || rd_ord.cost < best_cost[0]) begin
          best_cost[0] = rd_ord.cost;
          best_index[0] = k;
          best_coef[0] = coef_ord;
          best_rd[0] = rd_ord;
        end
        if (k == 0 || rd_bd.cost < best_cost[1]) begin
          best_cost[1] = rd_bd.cost;
          best_index[1] = k;
          best_coef[1] = coef_bd;
          best_rd[1] = rd_bd;
        end
      end

      // DECISION
      r.form = (best_cost[1] < best_cost[0]) ? 1 : 0;
      r.winner = best_index[r.form];
      r.coef = best_coef[r.form];
      r.estimated_count = best_rd[r.form].significant;
      r.estimated_last = best_rd[r.form].last;
      win = cands[r.winner];
      r.mode = win.mode;

      r.sad = 0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) r.sad += abs_int(orig[i][j] - bg[i][j]);
      end
      r.is_static = (r.sad <= s.static_sad);

      // QUANTIZER, DEQUANTIZER, INVERSE
      r.nonzero = 0;
      r.last_zigzag = 0;
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          r.level[v][u] = quantize(r.coef[v][u], s.qp, v, u);
          if (r.level[v][u] != 0) begin
            int zz;
            zz = zigzag_index(v, u);
            r.nonzero++;
            if (zz > r.last_zigzag) r.last_zigzag = zz;
          end
          w[v][u] = dequantize(r.level[v][u], s.qp);
        end
      end
      inverse_transform(w, e);
      r.residual = e;

      // RECONSTRUCTION
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (r.form == 0) r.recon[i][j] = clip8(longint'(win.pred_ord[i][j]) + e[i][j]);
          else r.recon[i][j] = clip8(longint'(bg[i][j]) + win.pred_bd[i][j] - 128 + e[i][j]);
          r.update[i][j] = background_update(r.recon[i][j], bg[i][j], s.bg_shift);
        end
      end

      // LEVEL BLOCK
      r.lvl_beat[0] = '0;
      r.lvl_beat[0][5:0] = 6'(s.qp);
      r.lvl_beat[0][7] = 1'(r.form);
      r.lvl_beat[0][11:8] = 4'(r.mode);
      r.lvl_beat[0][14:12] = 3'(block_index);
      r.lvl_beat[0][15] = r.is_static;
      for (int k = 0; k < 32; k++) begin
        int word;
        int u;
        int h;
        int lane;
        word = k / 2;
        u = word / 2;
        h = word % 2;
        lane = 2 * (k % 2);
        r.lvl_beat[k + 1][15:0] = 16'(r.level[4*h + lane][u]);
        r.lvl_beat[k + 1][31:16] = 16'(r.level[4*h + lane + 1][u]);
      end
      r.lvl_beat[33] = '0;
      r.lvl_beat[33][6:0] = 7'(r.nonzero);
      r.lvl_beat[33][13:8] = 6'(r.last_zigzag);
      for (int k = 0; k < LEVEL_BEATS; k++) r.lvl_last[k] = (k == LEVEL_BEATS - 1);

      // RECONSTRUCTION BLOCK
      for (int b = 0; b < 16; b++) begin
        r.rec_beat.push_back(pack_row_beat(r.recon, b));
        r.rec_bg.push_back(1'b0);
        r.rec_last.push_back(!r.is_static && b == 15);
      end
      if (r.is_static) begin
        for (int b = 0; b < 16; b++) begin
          r.rec_beat.push_back(pack_row_beat(r.update, b));
          r.rec_bg.push_back(1'b1);
          r.rec_last.push_back(b == 15);
        end
      end
      return r;
    endfunction

  endclass

  // REGISTER FILE AND SETTINGS BANKS
  class register_model;
    settings_t regs;
    bit apply;
    bit has_bank;
    settings_t bank;
    bit core_reset_seen;
    longint unsigned counter [6];

    function new();
      axil_reset();
      has_bank = 0;
      bank = settings_zero();
    endfunction

    function void axil_reset();
      regs = settings_zero();
      apply = 0;
      core_reset_seen = 0;
      for (int k = 0; k < 6; k++) counter[k] = 0;
    endfunction

    // Copies into bank 0 at once when the core holds no bank.
    function void core_reset();
      has_bank = 0;
      core_reset_seen = 1;
      if (apply) copy();
    endfunction

    function void copy();
      bank = regs;
      has_bank = 1;
      apply = 0;
    endfunction

    // Returns 1 when the macroblock loads the pending settings.
    function bit macroblock_start();
      if (apply) begin
        copy();
        return 1;
      end
      return 0;
    endfunction

    function void count(int index, int amount = 1);
      counter[index] = (counter[index] + amount) & 64'hFFFF_FFFF;
    endfunction

    static function bit is_settings(logic [11:0] addr);
      return addr inside {ADDR_QP, ADDR_LAMBDA, ADDR_RATE_WEIGHTS, ADDR_STATIC_SAD, ADDR_BG_SHIFT};
    endfunction

    static function int counter_index(logic [11:0] addr);
      case (addr)
        ADDR_BLOCKS: return CNT_BLOCKS;
        ADDR_CANDIDATES: return CNT_CANDIDATES;
        ADDR_STATIC_BLOCKS: return CNT_STATIC_BLOCKS;
        ADDR_BD_WINS: return CNT_BD_WINS;
        ADDR_SRC_ERRORS: return CNT_SRC_ERRORS;
        ADDR_CAND_ERRORS: return CNT_CAND_ERRORS;
        default: return -1;
      endcase
    endfunction

    static function bit is_mapped(logic [11:0] addr);
      return addr == ADDR_CTRL || addr == ADDR_STATUS || is_settings(addr) || counter_index(addr) >= 0;
    endfunction

    function logic [1:0] write_response(logic [11:0] addr, logic [3:0] strb);
      if (!is_mapped(addr) || strb != 4'hF) return RESP_SLVERR;
      if ((addr == ADDR_CTRL || is_settings(addr)) && apply) return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    // Applies a write that was answered OKAY.
    function void write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CTRL: begin
          if (data[0]) begin
            apply = 1;
            if (!has_bank) copy();
          end
        end
        ADDR_STATUS: if (data[1]) core_reset_seen = 0;
        ADDR_QP: regs.qp = int'(data[5:0]);
        ADDR_LAMBDA: regs.lambda = int'(data[15:0]);
        ADDR_RATE_WEIGHTS: begin
          regs.rate_w_count = int'(data[7:0]);
          regs.rate_w_last = int'(data[15:8]);
        end
        ADDR_STATIC_SAD: regs.static_sad = int'(data[13:0]);
        ADDR_BG_SHIFT: regs.bg_shift = int'(data[2:0]);
        default: if (counter_index(addr) >= 0) counter[counter_index(addr)] = 0;
      endcase
    endfunction

    function logic [1:0] read_response(logic [11:0] addr);
      return is_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function logic [31:0] read_value(logic [11:0] addr, bit core_in_reset = 0);
      logic [31:0] value;
      value = '0;
      case (addr)
        ADDR_CTRL: value[0] = apply;
        ADDR_STATUS: begin
          value[0] = core_in_reset;
          value[1] = core_reset_seen;
          value[2] = has_bank;
        end
        ADDR_QP: value[5:0] = 6'(regs.qp);
        ADDR_LAMBDA: value[15:0] = 16'(regs.lambda);
        ADDR_RATE_WEIGHTS: begin
          value[7:0] = 8'(regs.rate_w_count);
          value[15:8] = 8'(regs.rate_w_last);
        end
        ADDR_STATIC_SAD: value[13:0] = 14'(regs.static_sad);
        ADDR_BG_SHIFT: value[2:0] = 3'(regs.bg_shift);
        default: if (counter_index(addr) >= 0) value = 32'(counter[counter_index(addr)]);
      endcase
      return value;
    endfunction
  endclass

  // SOURCE STREAM
  class macroblock_source;
    block_t orig [BLOCKS_PER_MB];
    block_t bg [BLOCKS_PER_MB];
  endclass

  class source_model;
    macroblock_source mbs [$];
    int beat;
    int errors;

    function new();
      reset();
    endfunction

    function void reset();
      mbs.delete();
      beat = 0;
      errors = 0;
    endfunction

    // Returns 1 when the beat is a protocol error.
    function bit accept(logic [63:0] data, logic last);
      int block;
      int row;
      int column;
      bit error;
      if (beat == 0) begin
        macroblock_source fresh;
        fresh = new();
        mbs.push_back(fresh);
      end
      block = beat / BEATS_PER_BLOCK;
      row = (beat % BEATS_PER_BLOCK) / 2;
      column = 4 * (beat % 2);
      for (int k = 0; k < 4; k++) begin
        mbs[$].orig[block][row][column + k] = int'(data[8*k +: 8]);
        mbs[$].bg[block][row][column + k] = int'(data[32 + 8*k +: 8]);
      end
      error = (last != (beat == BLOCKS_PER_MB * BEATS_PER_BLOCK - 1));
      if (error) errors++;
      beat = (beat + 1) % (BLOCKS_PER_MB * BEATS_PER_BLOCK);
      return error;
    endfunction
  endclass

  // CANDIDATE INTAKE
  // Mirrors the framing rules: alignment after reset, macroblock-start and
  // last-candidate flags, and the candidate limit.
  class intake_model;
    int limit;                  // candidates per block, SAMPLES_PER_CYCLE
    bit aligned;
    int beat;
    int block;
    int mb;                     // macroblocks started since reset
    int count;                  // candidates in the current block
    bit last_flag;
    candidate current;
    candidate cands [$];

    // events of the latest beat
    int errors;
    bit candidate_start;
    bit mb_start;
    bit candidate_done;
    bit block_done;
    int done_block;
    int done_mb;

    function new(int candidate_limit);
      limit = candidate_limit;
      reset();
    endfunction

    function void reset();
      aligned = 0;
      beat = 0;
      block = 0;
      mb = -1;
      count = 0;
      cands.delete();
    endfunction

    function void accept(logic [71:0] data);
      errors = 0;
      candidate_start = 0;
      mb_start = 0;
      candidate_done = 0;
      block_done = 0;
      if (!aligned) begin
        if (!data[69]) begin
          errors = 1;
          return;
        end
        aligned = 1;
        beat = 0;
        block = 0;
        count = 0;
      end

      if (beat == 0) begin
        bit expect_start;
        expect_start = (block == 0 && count == 0);
        if (data[69] && !expect_start) errors++;
        if (!data[69] && expect_start && mb >= 0) errors++;
        if (expect_start) begin
          mb_start = 1;
          mb++;
        end
        count++;
        if (count > limit) errors++;
        candidate_start = 1;
        current = new();
        current.mode = int'(data[67:64]);
        last_flag = data[68];
      end

      for (int k = 0; k < 4; k++) begin
        current.pred_ord[beat / 2][4 * (beat % 2) + k] = int'(data[8*k +: 8]);
        current.pred_bd[beat / 2][4 * (beat % 2) + k] = int'(data[32 + 8*k +: 8]);
      end

      if (beat == BEATS_PER_BLOCK - 1) begin
        candidate_done = 1;
        cands.push_back(current);
        if (last_flag) begin
          block_done = 1;
          done_block = block;
          done_mb = mb;
          block = (block + 1) % BLOCKS_PER_MB;
          count = 0;
        end
      end
      beat = (beat + 1) % BEATS_PER_BLOCK;

      // at most one error is counted per beat
      if (errors > 1) errors = 1;
    endfunction

    function void take_candidates(output candidate list [$]);
      list = cands;
      cands.delete();
    endfunction
  endclass

endpackage
