// Shared types, transform matrix and scan order of the RDO stage.
package rdo_pkg;

  // POSITION SCALE CLASSES
  // A class pair (v % 4, u % 4) has one of six position scales, because
  // rows 1 and 3 of the transform share a norm and the scale is symmetric.
  localparam int SCALE_CLASSES = 6;

  // SETTINGS BANK
  // The tables by scale class are looked up from qp as the bank is loaded.
  typedef struct packed {
    logic [5:0]                     qp;
    logic [15:0]                    lambda;
    logic [7:0]                     rate_w_count;
    logic [7:0]                     rate_w_last;
    logic [13:0]                    static_sad;
    logic [2:0]                     bg_shift;
    logic [SCALE_CLASSES-1:0][10:0] threshold;
    logic [SCALE_CLASSES-1:0][18:0] dist_sig;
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

  // Quantizer scales by QP % 8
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

  // Scale class of the class pair (row_class, column_class), 0 to 5 for the
  // norm group pairs (0, 0), (0, 1), (0, 2), (1, 1), (1, 2) and (2, 2)
  function automatic logic [1:0] norm_group(input logic [1:0] index_class);
    case (index_class)
      2'd0: return 2'd0;
      2'd2: return 2'd2;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic [2:0] scale_class(input logic [1:0] row_class, input logic [1:0] column_class);
    case ({norm_group(row_class), norm_group(column_class)})
      4'b00_00: return 3'd0;
      4'b00_01, 4'b01_00: return 3'd1;
      4'b00_10, 4'b10_00: return 3'd2;
      4'b01_01: return 3'd3;
      4'b01_10, 4'b10_01: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  // TABLES BY QP AND SCALE CLASS
  // Elaboration only. Rows of norm group 0, 1 and 2 have squared norms 512,
  // 442 and 464, and each scale class stands for one pair of groups.
  function automatic longint norm_squared(input int group_index);
    case (group_index)
      0: return 512;
      1: return 442;
      default: return 464;
    endcase
  endfunction

  function automatic int class_row_group(input int class_index);
    case (class_index)
      0, 1, 2: return 0;
      3, 4: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int class_column_group(input int class_index);
    case (class_index)
      0: return 0;
      1, 3: return 1;
      default: return 2;
    endcase
  endfunction

  // round(2^15 * (512 / n_v^2) * (512 / n_u^2)), never a tie
  function automatic longint position_scale(input int class_index);
    longint product;
    product = norm_squared(class_row_group(class_index)) * norm_squared(class_column_group(class_index));
    return ((64'sd1 <<< 33) + product / 2) / product;
  endfunction

  function automatic longint quant_constant(input int qp, input int class_index);
    return (longint'(quant_scale(3'(qp % 8))) * position_scale(class_index) + (64'sd1 <<< 14)) >>> 15;
  endfunction

  // Significance threshold ceil((2^s - F) / K) with 2^s - F = 171 << (s - 8)
  function automatic longint significance_threshold(input int qp, input int class_index);
    longint numerator;
    longint constant_k;
    numerator = 64'sd171 <<< (10 + qp / 8);
    constant_k = quant_constant(qp, class_index);
    return (numerator + constant_k - 1) / constant_k;
  endfunction

  function automatic longint distortion_weight(input int class_index);
    return (position_scale(class_index) + 64) >>> 7;
  endfunction

  function automatic longint significant_distortion(input int qp, input int class_index);
    longint constant_k;
    longint step;
    constant_k = quant_constant(qp, class_index);
    step = ((64'sd1 <<< (22 + qp / 8)) + constant_k / 2) / constant_k;
    return (step * step * distortion_weight(class_index) * (64'sd171 * 171 * 171 + 64'sd85 * 85 * 85)
            + 64'sd3 * (64'sd1 <<< 39)) / (64'sd3 * (64'sd1 <<< 40));
  endfunction

  typedef logic [7:0][SCALE_CLASSES-1:0][15:0]  quant_table_t;
  typedef logic [63:0][SCALE_CLASSES-1:0][10:0] threshold_table_t;
  typedef logic [63:0][SCALE_CLASSES-1:0][18:0] dist_sig_table_t;
  typedef logic [SCALE_CLASSES-1:0][8:0]        weight_table_t;

  // K depends on QP % 8 only
  function automatic quant_table_t build_quant_table();
    quant_table_t table_out;
    for (int q = 0; q < 8; q++) begin
      for (int c = 0; c < SCALE_CLASSES; c++) begin
        table_out[q][c] = 16'(quant_constant(q, c));
      end
    end
    return table_out;
  endfunction

  function automatic threshold_table_t build_threshold_table();
    threshold_table_t table_out;
    for (int qp = 0; qp < 64; qp++) begin
      for (int c = 0; c < SCALE_CLASSES; c++) begin
        table_out[qp][c] = 11'(significance_threshold(qp, c));
      end
    end
    return table_out;
  endfunction

  function automatic dist_sig_table_t build_dist_sig_table();
    dist_sig_table_t table_out;
    for (int qp = 0; qp < 64; qp++) begin
      for (int c = 0; c < SCALE_CLASSES; c++) begin
        table_out[qp][c] = 19'(significant_distortion(qp, c));
      end
    end
    return table_out;
  endfunction

  function automatic weight_table_t build_weight_table();
    weight_table_t table_out;
    for (int c = 0; c < SCALE_CLASSES; c++) begin
      table_out[c] = 9'(distortion_weight(c));
    end
    return table_out;
  endfunction

  // Dequantizer scale and shift by QP, the AVS decoder's tables. The shift
  // runs from 14 at QP 0 down to 7; the block holds it as 14 - shift.
  function automatic logic [15:0] dequant_scale(input logic [5:0] qp);
    case (qp)
      6'd0: return 16'd32768;
      6'd1: return 16'd36061;
      6'd2: return 16'd38968;
      6'd3: return 16'd42495;
      6'd4: return 16'd46341;
      6'd5: return 16'd50535;
      6'd6: return 16'd55437;
      6'd7: return 16'd60424;
      6'd8: return 16'd32932;
      6'd9: return 16'd35734;
      6'd10: return 16'd38968;
      6'd11: return 16'd42495;
      6'd12: return 16'd46177;
      6'd13: return 16'd50535;
      6'd14: return 16'd55109;
      6'd15: return 16'd59933;
      6'd16: return 16'd65535;
      6'd17: return 16'd35734;
      6'd18: return 16'd38968;
      6'd19: return 16'd42577;
      6'd20: return 16'd46341;
      6'd21: return 16'd50617;
      6'd22: return 16'd55027;
      6'd23: return 16'd60097;
      6'd24: return 16'd32809;
      6'd25: return 16'd35734;
      6'd26: return 16'd38968;
      6'd27: return 16'd42454;
      6'd28: return 16'd46382;
      6'd29: return 16'd50576;
      6'd30: return 16'd55109;
      6'd31: return 16'd60056;
      6'd32: return 16'd65535;
      6'd33: return 16'd35734;
      6'd34: return 16'd38968;
      6'd35: return 16'd42495;
      6'd36: return 16'd46320;
      6'd37: return 16'd50515;
      6'd38: return 16'd55109;
      6'd39: return 16'd60076;
      6'd40: return 16'd65535;
      6'd41: return 16'd35744;
      6'd42: return 16'd38968;
      6'd43: return 16'd42495;
      6'd44: return 16'd46341;
      6'd45: return 16'd50535;
      6'd46: return 16'd55099;
      6'd47: return 16'd60087;
      6'd48: return 16'd65535;
      6'd49: return 16'd35734;
      6'd50: return 16'd38973;
      6'd51: return 16'd42500;
      6'd52: return 16'd46341;
      6'd53: return 16'd50535;
      6'd54: return 16'd55109;
      6'd55: return 16'd60097;
      6'd56: return 16'd32771;
      6'd57: return 16'd35734;
      6'd58: return 16'd38965;
      6'd59: return 16'd42497;
      6'd60: return 16'd46341;
      6'd61: return 16'd50535;
      6'd62: return 16'd55109;
      default: return 16'd60099;
    endcase
  endfunction

  function automatic logic [3:0] dequant_shift(input logic [5:0] qp);
    case (qp)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7: return 4'd14;
      6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16: return 4'd13;
      6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: return 4'd12;
      6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32: return 4'd11;
      6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40: return 4'd10;
      6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47, 6'd48: return 4'd9;
      6'd49, 6'd50, 6'd51, 6'd52, 6'd53, 6'd54, 6'd55: return 4'd8;
      default: return 4'd7;
    endcase
  endfunction

endpackage
