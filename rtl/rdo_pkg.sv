// Shared types, transform matrix and scan order of the RDO stage.
package rdo_pkg;

  // SETTINGS BANK
  typedef struct packed {
    logic [5:0]  qp;
    logic [15:0] lambda;
    logic [11:0] dz_threshold;
    logic [15:0] dist_sig;
    logic [7:0]  rate_w_count;
    logic [7:0]  rate_w_last;
    logic [13:0] static_sad;
    logic [2:0]  bg_shift;
  } settings_t;

  // CANDIDATE DESCRIPTOR (intake to decision)
  typedef struct packed {
    logic [2:0]  region;
    logic        bank;
    logic        slot;
    logic [2:0]  block;
    logic [3:0]  mode;
    logic        last;        // last candidate of the block
    logic [13:0] sad;         // sum of |original - background| over the block
  } candidate_t;

  // WINNER DESCRIPTOR (decision to winner path)
  typedef struct packed {
    logic        form;        // 1: background difference
    logic [2:0]  region;
    logic        bank;
    logic        slot;
    logic [2:0]  block;
    logic [3:0]  mode;
    logic        is_static;
  } winner_t;

  localparam int REGIONS = 8;

  // AVS 8x8 transform matrix, row k is basis vector k
  function automatic int signed transform_entry(input int k, input int j);
    int signed m [8][8];
    m = '{'{ 8,   8,   8,   8,   8,   8,   8,   8},
          '{10,   9,   6,   2,  -2,  -6,  -9, -10},
          '{10,   4,  -4, -10, -10,  -4,   4,  10},
          '{ 9,  -2, -10,  -6,   6,  10,   2,  -9},
          '{ 8,  -8,  -8,   8,   8,  -8,  -8,   8},
          '{ 6, -10,   2,   9,  -9,  -2,  10,  -6},
          '{ 4, -10,  10,  -4,  -4,  10, -10,   4},
          '{ 2,  -6,   9, -10,  10,  -9,   6,  -2}};
    return m[k[2:0]][j[2:0]];
  endfunction

  // Zigzag index of coefficient (v, u): anti-diagonals d = v + u, odd d
  // walked with v rising, even d with v falling
  function automatic logic [5:0] zigzag_index(input int v, input int u);
    int d;
    int preceding;
    int offset;
    d = v + u;
    if (d < 8) begin
      preceding = d * (d + 1) / 2;
    end else begin
      preceding = 64 - (15 - d) * (16 - d) / 2;
    end
    if (d % 2 == 1) begin
      offset = (d < 8) ? v : v - (d - 7);
    end else begin
      offset = (d < 8) ? u : u - (d - 7);
    end
    return 6'(preceding + offset);
  endfunction

  // Quantizer and dequantizer scales by QP % 8
  function automatic logic [15:0] quant_scale(input logic [2:0] q);
    case (q)
      3'd0: return 16'd32768;
      3'd1: return 16'd30048;
      3'd2: return 16'd27554;
      3'd3: return 16'd25268;
      3'd4: return 16'd23170;
      3'd5: return 16'd21247;
      3'd6: return 16'd19484;
      default: return 16'd17867;
    endcase
  endfunction

  function automatic logic [15:0] dequant_scale(input logic [2:0] q);
    case (q)
      3'd0: return 16'd32768;
      3'd1: return 16'd35734;
      3'd2: return 16'd38968;
      3'd3: return 16'd42495;
      3'd4: return 16'd46341;
      3'd5: return 16'd50535;
      3'd6: return 16'd55109;
      default: return 16'd60097;
    endcase
  endfunction

endpackage
