// AXI4-Lite register file with the core's settings banks and event hand-over.
module rdo_axil_regs
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        ready_enable,     // the synchronized AXI reset, the readies are low without it
  input  logic        test_enable,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,     // fields end at bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SETTINGS BANKS
  output settings_t   bank0,
  output settings_t   bank1,
  output logic        bank_valid,
  output logic        bank_ok,
  output logic        next_mb_bank,
  input  logic        mb_start_pulse,
  input  logic        block_start_pulse,
  input  logic        block_start_bank,
  input  logic        block_done_pulse,
  input  logic        block_done_bank,

  // CORE EVENTS
  input  logic        block_pulse,
  input  logic        candidate_pulse,
  input  logic        static_pulse,
  input  logic        bd_win_pulse,
  input  logic        src_error_pulse,
  input  logic        cand_error_pulse
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QP = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA = 12'h014;
  localparam logic [11:0] ADDR_RATE_WEIGHTS = 12'h020;
  localparam logic [11:0] ADDR_STATIC_SAD = 12'h024;
  localparam logic [11:0] ADDR_BG_SHIFT = 12'h028;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam int EVENTS = 6;

  localparam threshold_table_t THRESHOLD_TABLE = build_threshold_table();
  localparam dist_sig_table_t DIST_SIG_TABLE = build_dist_sig_table();

  // Fields that software writes
  typedef struct packed {
    logic [5:0]  qp;
    logic [15:0] lambda;
    logic [7:0]  rate_w_count;
    logic [7:0]  rate_w_last;
    logic [13:0] static_sad;
    logic [2:0]  bg_shift;
  } register_settings_t;

  // Counter order follows the register map from 0x040
  logic [EVENTS-1:0] core_events;

  assign core_events = {cand_error_pulse,
                        src_error_pulse,
                        bd_win_pulse,
                        static_pulse,
                        candidate_pulse,
                        block_pulse};

  // ---------------------------------------------------------------------
  // AXI DOMAIN
  // ---------------------------------------------------------------------

  register_settings_t axil_settings;
  logic              apply;
  logic              axil_toggle;       // flips on every axil_clk edge
  logic              ack_seen;          // last copy toggle seen from the core
  logic              core_reset_seen;
  logic [31:0]       counters [EVENTS];

  logic              core_ack_toggle;
  logic [1:0]        event_increment [EVENTS];

  logic              core_in_reset;
  logic              copy_acknowledged;

  logic              write_accept;
  logic              write_known;
  logic              write_is_ctrl;
  logic              write_is_settings;
  logic              write_is_counter;
  logic [2:0]        write_counter;
  logic              write_error;
  logic              write_ok;
  logic              settings_write;
  logic              settings_gate_enable;
  logic              settings_clk;

  logic              read_accept;
  logic [31:0]       read_value;
  logic              read_known;

  assign core_in_reset = ~rst_n;

  // Write address decode
  assign write_is_ctrl = s_axil_awaddr == ADDR_CTRL;
  assign write_is_settings = s_axil_awaddr == ADDR_QP
                           || s_axil_awaddr == ADDR_LAMBDA
                           || s_axil_awaddr == ADDR_RATE_WEIGHTS
                           || s_axil_awaddr == ADDR_STATIC_SAD
                           || s_axil_awaddr == ADDR_BG_SHIFT;
  assign write_is_counter = s_axil_awaddr[11:5] == ADDR_COUNTERS[11:5]
                          && s_axil_awaddr[1:0] == 2'b00
                          && s_axil_awaddr[4:2] < 3'(EVENTS);
  assign write_counter = s_axil_awaddr[4:2];
  assign write_known = write_is_ctrl
                     | write_is_settings
                     | write_is_counter
                     | (s_axil_awaddr == ADDR_STATUS);

  // Settings and APPLY are locked while APPLY reads 1, which includes the
  // cycle in which the core's acknowledge clears it.
  assign write_error = ~write_known
                     | (s_axil_wstrb != 4'b1111)
                     | ((write_is_ctrl | write_is_settings) & apply);

  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wready & s_axil_wvalid;
  assign write_ok = write_accept & ~write_error;
  assign settings_write = write_ok & write_is_settings;

  // WRITE CHANNEL
  // Each ready output is its register gated with the domain's synchronized
  // reset, so that no request is taken at the edge at which the reset acts.
  logic awready_q;
  logic wready_q;

  assign s_axil_awready = awready_q & ready_enable;
  assign s_axil_wready = wready_q & ready_enable;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      awready_q <= s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~s_axil_bvalid;
      wready_q <= s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~s_axil_bvalid;
      if (write_accept) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // SETTINGS REGISTERS
  assign settings_gate_enable = settings_write | ~axil_rst_n;

  rdo_clock_gate u_settings_gate (
    .clk         (axil_clk),
    .enable      (settings_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!axil_rst_n) begin
      axil_settings <= '0;
    end else begin
      case (s_axil_awaddr)
        ADDR_QP: begin
          axil_settings.qp <= s_axil_wdata[5:0];
        end
        ADDR_LAMBDA: begin
          axil_settings.lambda <= s_axil_wdata[15:0];
        end
        ADDR_RATE_WEIGHTS: begin
          axil_settings.rate_w_count <= s_axil_wdata[7:0];
          axil_settings.rate_w_last <= s_axil_wdata[15:8];
        end
        ADDR_STATIC_SAD: begin
          axil_settings.static_sad <= s_axil_wdata[13:0];
        end
        ADDR_BG_SHIFT: begin
          axil_settings.bg_shift <= s_axil_wdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // APPLY AND COPY ACKNOWLEDGE
  // The core flips its copy toggle once per copy. A core reset alone returns
  // that toggle to 0, which would look like a copy here. ack_seen therefore
  // follows the toggle on every edge, AXI reset included, and a change counts
  // as an acknowledge only while the core is out of reset. The core reset
  // lasts at least 4 core cycles, so the toggle's return to 0 is always seen
  // here while rst_n is still low.
  always_ff @(posedge axil_clk) begin
    ack_seen <= core_ack_toggle;
  end

  assign copy_acknowledged = (core_ack_toggle != ack_seen) & ~core_in_reset;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      apply <= 1'b0;
    end else if (copy_acknowledged) begin
      apply <= 1'b0;
    end else if (write_ok && write_is_ctrl && s_axil_wdata[0]) begin
      apply <= 1'b1;
    end
  end

  // STATUS AND EDGE TOGGLE
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      core_reset_seen <= 1'b0;
      axil_toggle <= 1'b0;
    end else begin
      axil_toggle <= ~axil_toggle;
      if (core_in_reset) begin
        core_reset_seen <= 1'b1;
      end else if (write_ok && s_axil_awaddr == ADDR_STATUS && s_axil_wdata[1]) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  // A clear and the increments of the same edge leave the increments.
  always_ff @(posedge axil_clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!axil_rst_n) begin
        counters[i] <= 32'd0;
      end else if (write_ok && write_is_counter && write_counter == 3'(i)) begin
        counters[i] <= 32'(event_increment[i]);
      end else begin
        counters[i] <= counters[i] + 32'(event_increment[i]);
      end
    end
  end

  // READ CHANNEL
  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (s_axil_araddr)
      ADDR_CTRL: begin
        read_value[0] = apply;
      end
      ADDR_STATUS: begin
        read_value[0] = core_in_reset;
        read_value[1] = core_reset_seen;
        read_value[2] = bank_valid;
      end
      ADDR_QP: begin
        read_value[5:0] = axil_settings.qp;
      end
      ADDR_LAMBDA: begin
        read_value[15:0] = axil_settings.lambda;
      end
      ADDR_RATE_WEIGHTS: begin
        read_value[7:0] = axil_settings.rate_w_count;
        read_value[15:8] = axil_settings.rate_w_last;
      end
      ADDR_STATIC_SAD: begin
        read_value[13:0] = axil_settings.static_sad;
      end
      ADDR_BG_SHIFT: begin
        read_value[2:0] = axil_settings.bg_shift;
      end
      12'h040: begin
        read_value = counters[0];
      end
      12'h044: begin
        read_value = counters[1];
      end
      12'h048: begin
        read_value = counters[2];
      end
      12'h04C: begin
        read_value = counters[3];
      end
      12'h050: begin
        read_value = counters[4];
      end
      12'h054: begin
        read_value = counters[5];
      end
      default: begin
        read_known = 1'b0;
      end
    endcase
  end

  // The read ready output is gated with the synchronized reset, as in the
  // write channel.
  logic arready_q;

  assign s_axil_arready = arready_q & ready_enable;
  assign read_accept = s_axil_arready & s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      arready_q <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      arready_q <= s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  logic read_data_clk;

  rdo_clock_gate u_read_data_gate (
    .clk         (axil_clk),
    .enable      (read_accept | ~axil_rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!axil_rst_n) begin
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------
  // CORE DOMAIN
  // ---------------------------------------------------------------------

  logic              toggle_sample;
  logic              toggle_sample_last;
  logic              toggle_moved;
  logic              edge_expected;
  logic              at_axil_edge;
  logic [EVENTS-1:0] event_held;

  logic              apply_pending;
  logic [3:0]        blocks_in_flight [2];
  logic              other_busy;
  logic              copy_first;
  logic              copy_switch;
  logic              copy_now;
  logic              copy_bank;
  logic              bank0_gate_enable;
  logic              bank1_gate_enable;
  logic              bank0_clk;
  logic              bank1_clk;
  logic              current_bank;
  settings_t         copy_settings;

  // AXI EDGE FINDER
  // The two samples of the AXI toggle differ in a core cycle that ends on a
  // rising axil_clk edge. They follow the AXI register and need no reset.
  always_ff @(posedge clk) begin
    toggle_sample <= axil_toggle;
    toggle_sample_last <= toggle_sample;
  end

  assign toggle_moved = toggle_sample ^ toggle_sample_last;

  // While the AXI domain is in reset its toggle stops, and the core keeps
  // the last phase by alternating on its own.
  assign at_axil_edge = toggle_moved | edge_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_expected <= 1'b0;
    end else begin
      edge_expected <= ~at_axil_edge;
    end
  end

  // EVENT HAND-OVER
  // Each window is at most two core cycles and closes on an axil_clk edge.
  // event_increment is read by the AXI counters on the next axil_clk edge,
  // a timed path between the two related clocks.
  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!rst_n) begin
        event_held[i] <= 1'b0;
      end else if (at_axil_edge) begin
        event_held[i] <= 1'b0;
      end else begin
        event_held[i] <= core_events[i];
      end
    end
  end

  // Increments are clocked only where one of them can change
  logic increment_change;
  logic increment_clk;

  always_comb begin
    increment_change = 1'b0;
    for (int i = 0; i < EVENTS; i++) begin
      increment_change |= event_increment[i] != 2'd0;
    end
    increment_change = at_axil_edge & (increment_change | (event_held != '0) | (core_events != '0));
  end

  rdo_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_change | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!rst_n) begin
        event_increment[i] <= 2'd0;
      end else begin
        event_increment[i] <= 2'(event_held[i]) + 2'(core_events[i]);
      end
    end
  end

  // BLOCKS IN FLIGHT PER BANK
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        blocks_in_flight[b] <= 4'd0;
      end else begin
        blocks_in_flight[b] <= blocks_in_flight[b]
                             + 4'(block_start_pulse && block_start_bank == 1'(b))
                             - 4'(block_done_pulse && block_done_bank == 1'(b));
      end
    end
  end

  assign other_busy = current_bank ? (blocks_in_flight[0] != 4'd0) : (blocks_in_flight[1] != 4'd0);

  // COPY DECISION
  // APPLY is pending while the AXI domain has not yet seen this core's last
  // copy. Reading apply itself, not a sample, keeps an AXI reset in the copy
  // cycle from copying settings that were just cleared.
  assign apply_pending = apply & (core_ack_toggle == ack_seen);

  assign copy_first = apply_pending & ~bank_valid;
  assign copy_switch = apply_pending & bank_valid & mb_start_pulse & ~other_busy;
  assign copy_now = copy_first | copy_switch;
  assign copy_bank = copy_first ? 1'b0 : ~current_bank;

  assign bank_ok = bank_valid & ~(apply_pending & other_busy);
  assign next_mb_bank = (apply_pending & ~other_busy) ? ~current_bank : current_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      current_bank <= 1'b0;
      core_ack_toggle <= 1'b0;
    end else if (copy_now) begin
      bank_valid <= 1'b1;
      current_bank <= copy_bank;
      core_ack_toggle <= ~core_ack_toggle;
    end
  end

  // SETTINGS BANKS
  // The AXI settings are stable while APPLY is set, so the copy is a timed
  // path from axil_clk registers, through the tables by QP.
  always_comb begin
    copy_settings.qp = axil_settings.qp;
    copy_settings.lambda = axil_settings.lambda;
    copy_settings.rate_w_count = axil_settings.rate_w_count;
    copy_settings.rate_w_last = axil_settings.rate_w_last;
    copy_settings.static_sad = axil_settings.static_sad;
    copy_settings.bg_shift = axil_settings.bg_shift;
    copy_settings.threshold = THRESHOLD_TABLE[axil_settings.qp];
    copy_settings.dist_sig = DIST_SIG_TABLE[axil_settings.qp];
  end

  assign bank0_gate_enable = (copy_now & ~copy_bank) | ~rst_n;
  assign bank1_gate_enable = (copy_now & copy_bank) | ~rst_n;

  rdo_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank0_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (bank0_clk)
  );

  rdo_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank1_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    if (!rst_n) begin
      bank0 <= '0;
    end else begin
      bank0 <= copy_settings;
    end
  end

  always_ff @(posedge bank1_clk) begin
    if (!rst_n) begin
      bank1 <= '0;
    end else begin
      bank1 <= copy_settings;
    end
  end

endmodule
