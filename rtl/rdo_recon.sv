// Reconstruction of the winning block and background update of static blocks.
module rdo_recon
  import rdo_pkg::*;
(
  // Every register here runs on win_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        win_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        win_advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   bank0,
  input  settings_t   bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        e_valid,
  input  logic [3:0]  e_beat,
  input  logic [71:0] e_sample,
  input  logic        e_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  winner_t     e_win,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        pred_read,
  output logic        pred_form,
  output logic [7:0]  pred_address,
  input  logic [31:0] pred_ord_data,
  input  logic [31:0] pred_bd_data,

  output logic        bg_read_pulse,
  output logic [7:0]  bg_address,
  input  logic [31:0] bg_data,

  output logic        rec_room,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_bg,
  input  logic        out_ready,

  output logic        region_release_pulse,
  output logic [2:0]  region_release_id,
  output logic        slot_release_pulse,
  output logic        slot_release_id,
  output logic        block_done_pulse,
  output logic        block_done_bank
);

  localparam int READ_LATENCY = 2;

  // ---------------------------------------------------------------------
  // READ REQUESTS
  // ---------------------------------------------------------------------

  // A residual beyond +-511 clips the same way whatever the prediction, so
  // the residual is narrowed to 10 bits before it waits for the reads.
  logic signed [17:0] residual [4];
  logic [9:0]         narrow [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      residual[l] = $signed(e_sample[18*l +: 18]);
      if (residual[l] > 18'sd511) begin
        narrow[l] = 10'h1ff;
      end else if (residual[l] < -18'sd512) begin
        narrow[l] = 10'h200;
      end else begin
        narrow[l] = residual[l][9:0];
      end
    end
  end

  // Stage 0 holds the read request, the last stage meets the read data
  logic       delay_valid [READ_LATENCY+1];
  logic       delay_bank [READ_LATENCY+1];
  logic       delay_load [READ_LATENCY+1];
  logic       delay_last [READ_LATENCY+1];
  logic       delay_form [READ_LATENCY+1];
  logic       delay_static [READ_LATENCY+1];
  logic [9:0] delay_sample [READ_LATENCY+1][4];
  logic       stage_last [READ_LATENCY+1];
  logic       stage_form [READ_LATENCY+1];
  logic       stage_static [READ_LATENCY+1];
  logic [9:0] stage_sample [READ_LATENCY+1][4];

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= READ_LATENCY; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= e_valid;
      for (int s = 1; s <= READ_LATENCY; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  // The bank also selects the update's shift for the words that the drain
  // shifts in, so it follows e_win in every cycle.
  always_ff @(posedge win_clk) begin
    delay_bank[0] <= e_win.bank;
    for (int s = 1; s <= READ_LATENCY; s++) begin
      delay_bank[s] <= delay_bank[s-1];
    end
  end

  always_comb begin
    delay_load[0] = e_valid;
    stage_last[0] = e_last;
    stage_form[0] = e_win.form;
    stage_static[0] = e_win.is_static;
    stage_sample[0] = narrow;
    for (int s = 1; s <= READ_LATENCY; s++) begin
      delay_load[s] = delay_valid[s-1];
      stage_last[s] = delay_last[s-1];
      stage_form[s] = delay_form[s-1];
      stage_static[s] = delay_static[s-1];
      stage_sample[s] = delay_sample[s-1];
    end
  end

  // A stage loads only behind a valid beat
  for (genvar s = 0; s <= READ_LATENCY; s++) begin : g_delay
    logic       stage_clk;
    logic       last;
    logic       form;
    logic       is_static;
    logic [9:0] sample [4];

    rdo_clock_gate u_stage_gate (
      .clk         (win_clk),
      .enable      (delay_load[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      last <= stage_last[s];
      form <= stage_form[s];
      is_static <= stage_static[s];
      sample <= stage_sample[s];
    end

    assign delay_last[s] = last;
    assign delay_form[s] = form;
    assign delay_static[s] = is_static;
    assign delay_sample[s] = sample;
  end

  logic        request_bg;

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      request_bg <= 1'b0;
    end else begin
      request_bg <= e_valid & (e_win.form | e_win.is_static);
    end
  end

  // The addresses are read only with the read or release pulses of stage 0
  logic address_clk;

  rdo_clock_gate u_address_gate (
    .clk         (win_clk),
    .enable      (e_valid),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    pred_address <= {1'b0, e_win.region, e_beat};
    bg_address <= {e_win.slot, e_win.block, e_beat};
  end

  // The macros run on the free clock but their capture registers on
  // win_clk, so a read is issued only in a cycle where the winner path
  // advances. A read repeated in a stall would replace the word that the
  // capture register has not yet loaded. The port A read also blocks a
  // source write in its cycle.
  assign pred_read = delay_valid[0] & win_advance;
  assign pred_form = delay_form[0];
  assign bg_read_pulse = request_bg & win_advance;
  assign region_release_pulse = delay_valid[0] & delay_last[0] & win_advance;
  assign region_release_id = pred_address[6:4];
  assign slot_release_pulse = delay_valid[0] & delay_last[0] & (bg_address[6:4] == 3'd5)
                              & win_advance;
  assign slot_release_id = bg_address[7];

  // ---------------------------------------------------------------------
  // PREDICTION BASE
  // ---------------------------------------------------------------------

  // Only the form's base is formed behind the capture registers. The
  // difference prediction is offset binary, so its base is B + Q - 128.
  logic               read_valid;
  logic signed [9:0]  read_base [4];
  logic               base_valid;
  logic               base_last;
  logic               base_static;
  logic               base_bank;
  logic [9:0]         base_residual [4];
  logic signed [9:0]  base_value [4];
  logic [31:0]        base_background;

  assign read_valid = delay_valid[READ_LATENCY];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (delay_form[READ_LATENCY]) begin
        read_base[l] = $signed({2'd0, bg_data[8*l +: 8]}) + $signed({2'd0, pred_bd_data[8*l +: 8]})
                       - 10'sd128;
      end else begin
        read_base[l] = $signed({2'd0, pred_ord_data[8*l +: 8]});
      end
    end
  end

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= read_valid;
    end
  end

  always_ff @(posedge win_clk) begin
    base_bank <= delay_bank[READ_LATENCY];
  end

  logic base_clk;

  rdo_clock_gate u_base_gate (
    .clk         (win_clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_last <= delay_last[READ_LATENCY];
    base_static <= delay_static[READ_LATENCY];
    base_residual <= delay_sample[READ_LATENCY];
    base_value <= read_base;
  end

  // ---------------------------------------------------------------------
  // ADD AND CLIP
  // ---------------------------------------------------------------------

  logic signed [10:0] sum [4];
  logic [7:0]         rec_sample [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      sum[l] = 11'(base_value[l]) + 11'($signed(base_residual[l]));
      if (sum[l] < 11'sd0) begin
        rec_sample[l] = 8'd0;
      end else if (sum[l] > 11'sd255) begin
        rec_sample[l] = 8'd255;
      end else begin
        rec_sample[l] = sum[l][7:0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // BACKGROUND UPDATE
  // ---------------------------------------------------------------------

  // The update of a beat is formed while its reconstruction sits in the
  // output register and is shifted into a 16-word buffer, which drains
  // behind the block's last reconstruction beat.
  logic        update_valid;
  logic        update_last;
  logic        update_bank;
  logic [31:0] update_background;
  logic [2:0]  bg_shift;
  logic [31:0] update_data;
  logic [31:0] update_buffer [16];
  logic        drain_active;
  logic [3:0]  drain_count;
  logic        drain_bank;

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= base_valid & base_static;
    end
  end

  always_ff @(posedge win_clk) begin
    update_last <= base_last;
    update_bank <= base_bank;
  end

  // The buffer also shifts in the words formed while it drains, and those
  // reach the port later, so both background stages must keep their value
  // in those cycles too. They load one cycle ahead of every cycle in which
  // the buffer or the update stage can take them.
  logic background_clk;

  rdo_clock_gate u_background_gate (
    .clk         (win_clk),
    .enable      (read_valid | base_valid | update_valid | drain_active),
    .test_enable (test_enable),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk) begin
    base_background <= bg_data;
    update_background <= base_background;
  end

  assign bg_shift = update_bank ? bank1.bg_shift : bank0.bg_shift;

  logic [7:0]        half_step;
  logic signed [8:0] delta [4];
  logic signed [9:0] step [4];

  assign half_step = 8'd1 << bg_shift >> 1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      delta[l] = $signed({1'b0, out_data[8*l +: 8]}) - $signed({1'b0, update_background[8*l +: 8]});
      step[l] = (10'(delta[l]) + $signed({2'd0, half_step})) >>> bg_shift;
      update_data[8*l +: 8] = update_background[8*l +: 8] + step[l][7:0];
    end
  end

  logic update_clk;

  rdo_clock_gate u_update_gate (
    .clk         (win_clk),
    .enable      (update_valid | drain_active),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int k = 0; k < 15; k++) begin
      update_buffer[k] <= update_buffer[k+1];
    end
    update_buffer[15] <= update_data;
  end

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count <= 4'd0;
    end else if (update_valid && update_last) begin
      drain_active <= 1'b1;
      drain_count <= 4'd0;
    end else if (drain_active) begin
      drain_active <= drain_count != 4'd15;
      drain_count <= drain_count + 4'd1;
    end
  end

  always_ff @(posedge win_clk) begin
    if (update_valid && update_last) begin
      drain_bank <= update_bank;
    end
  end

  // ---------------------------------------------------------------------
  // OUTPUT REGISTER
  // ---------------------------------------------------------------------

  // The register moves only on win_clk, so its beat is offered to the port
  // only in cycles where the winner path advances. The path advances only
  // when the register is empty or the port takes its beat.
  logic out_full;
  logic out_bank;

  assign rec_room = ~out_full | out_ready;
  assign out_valid = out_full & win_advance;
  assign block_done_pulse = out_full & out_last & win_advance;
  assign block_done_bank = out_bank;

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
    end else begin
      out_full <= base_valid | drain_active;
    end
  end

  always_ff @(posedge win_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_bg <= 1'b0;
    end else if (base_valid) begin
      out_last <= base_last & ~base_static;
      out_bg <= 1'b0;
    end else begin
      out_last <= drain_count == 4'd15;
      out_bg <= 1'b1;
    end
  end

  always_ff @(posedge win_clk) begin
    if (base_valid) begin
      out_data <= {rec_sample[3], rec_sample[2], rec_sample[1], rec_sample[0]};
      out_bank <= base_bank;
    end else begin
      out_data <= update_buffer[0];
      out_bank <= drain_bank;
    end
  end

endmodule
