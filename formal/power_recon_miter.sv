// Reconstruction of release 1.2 beside the clock-gated one, on the same inputs from the same start state.
module power_recon_miter
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_advance,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        e_valid,
  input  winner_t     e_win,
  input  logic [3:0]  release_e_beat,
  input  logic [71:0] release_e_sample,
  input  logic        release_e_last,
  input  logic [3:0]  power_e_beat,
  input  logic [71:0] power_e_sample,
  input  logic        power_e_last,
  input  logic [31:0] pred_ord_data,
  input  logic [31:0] pred_bd_data,
  input  logic [31:0] bg_data,
  input  logic        out_ready
);

  // OUTPUTS
  typedef struct packed {
    logic        pred_read;
    logic        pred_form;
    logic [7:0]  pred_address;
    logic        bg_read_pulse;
    logic [7:0]  bg_address;
    logic        rec_room;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_last;
    logic        out_bg;
    logic        region_release_pulse;
    logic [2:0]  region_release_id;
    logic        slot_release_pulse;
    logic        slot_release_id;
    logic        block_done_pulse;
    logic        block_done_bank;
  } recon_outputs_t;

  recon_outputs_t release_out;
  recon_outputs_t power_out;

  // The gated inverse transform holds its beat, residual and last flag
  // outside e_valid, so the two copies see them alike only with e_valid.
  always_comb begin
    if (e_valid) begin
      assume (release_e_beat == power_e_beat);
      assume (release_e_sample == power_e_sample);
      assume (release_e_last == power_e_last);
    end
  end

  // Functional mode holds test_enable at 0, and win_clk is the miter's clock
  rdo_recon_release12 release_recon (
    .clk                  (clk),
    .win_clk              (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .win_advance          (win_advance),
    .bank0                (bank0),
    .bank1                (bank1),
    .e_valid              (e_valid),
    .e_beat               (release_e_beat),
    .e_sample             (release_e_sample),
    .e_last               (release_e_last),
    .e_win                (e_win),
    .pred_read            (release_out.pred_read),
    .pred_form            (release_out.pred_form),
    .pred_address         (release_out.pred_address),
    .pred_ord_data        (pred_ord_data),
    .pred_bd_data         (pred_bd_data),
    .bg_read_pulse        (release_out.bg_read_pulse),
    .bg_address           (release_out.bg_address),
    .bg_data              (bg_data),
    .rec_room             (release_out.rec_room),
    .out_valid            (release_out.out_valid),
    .out_data             (release_out.out_data),
    .out_last             (release_out.out_last),
    .out_bg               (release_out.out_bg),
    .out_ready            (out_ready),
    .region_release_pulse (release_out.region_release_pulse),
    .region_release_id    (release_out.region_release_id),
    .slot_release_pulse   (release_out.slot_release_pulse),
    .slot_release_id      (release_out.slot_release_id),
    .block_done_pulse     (release_out.block_done_pulse),
    .block_done_bank      (release_out.block_done_bank)
  );

  rdo_recon power_recon (
    .clk                  (clk),
    .win_clk              (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .win_advance          (win_advance),
    .bank0                (bank0),
    .bank1                (bank1),
    .e_valid              (e_valid),
    .e_beat               (power_e_beat),
    .e_sample             (power_e_sample),
    .e_last               (power_e_last),
    .e_win                (e_win),
    .pred_read            (power_out.pred_read),
    .pred_form            (power_out.pred_form),
    .pred_address         (power_out.pred_address),
    .pred_ord_data        (pred_ord_data),
    .pred_bd_data         (pred_bd_data),
    .bg_read_pulse        (power_out.bg_read_pulse),
    .bg_address           (power_out.bg_address),
    .bg_data              (bg_data),
    .rec_room             (power_out.rec_room),
    .out_valid            (power_out.out_valid),
    .out_data             (power_out.out_data),
    .out_last             (power_out.out_last),
    .out_bg               (power_out.out_bg),
    .out_ready            (out_ready),
    .region_release_pulse (power_out.region_release_pulse),
    .region_release_id    (power_out.region_release_id),
    .slot_release_pulse   (power_out.slot_release_pulse),
    .slot_release_id      (power_out.slot_release_id),
    .block_done_pulse     (power_out.block_done_pulse),
    .block_done_bank      (power_out.block_done_bank)
  );

  // SAME START STATE
  // Both copies start from one free state, as a single chip would, in a
  // core reset of two cycles at least. The stages that hold a beat have no
  // reset, and the output register takes one of them in the first cycle, so
  // the outputs are compared from the third.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (release_recon.delay_valid[0] == power_recon.delay_valid[0]);
      assume (release_recon.delay_valid[1] == power_recon.delay_valid[1]);
      assume (release_recon.delay_valid[2] == power_recon.delay_valid[2]);
      assume (release_recon.delay_bank[0] == power_recon.delay_bank[0]);
      assume (release_recon.delay_bank[1] == power_recon.delay_bank[1]);
      assume (release_recon.delay_bank[2] == power_recon.delay_bank[2]);
      assume (release_recon.request_bg == power_recon.request_bg);
      assume (release_recon.base_valid == power_recon.base_valid);
      assume (release_recon.base_bank == power_recon.base_bank);
      assume (release_recon.base_background == power_recon.base_background);
      assume (release_recon.update_valid == power_recon.update_valid);
      assume (release_recon.update_last == power_recon.update_last);
      assume (release_recon.update_bank == power_recon.update_bank);
      assume (release_recon.update_background == power_recon.update_background);
      for (int k = 0; k < 16; k++) begin
        assume (release_recon.update_buffer[k] == power_recon.update_buffer[k]);
      end
      assume (release_recon.drain_active == power_recon.drain_active);
      assume (release_recon.drain_count == power_recon.drain_count);
      assume (release_recon.drain_bank == power_recon.drain_bank);
      assume (release_recon.out_full == power_recon.out_full);
      assume (release_recon.out_last == power_recon.out_last);
      assume (release_recon.out_bg == power_recon.out_bg);
      assume (release_recon.out_data == power_recon.out_data);
      assume (release_recon.out_bank == power_recon.out_bank);
    end
    if (age != 2'd2) begin
      assume (!rst_n);
    end
  end

  // EQUAL OUTPUTS
  // Addresses and release ids are compared with their read or release pulse,
  // the only cycles in which the top uses them. Everything on the way to the
  // reconstruction port is compared in every cycle.
  always_comb begin
    if (age == 2'd2) begin
      outputs_equal : assert (release_out.pred_read == power_out.pred_read
                              && (!release_out.pred_read || (release_out.pred_form == power_out.pred_form
                                                             && release_out.pred_address == power_out.pred_address))
                              && release_out.bg_read_pulse == power_out.bg_read_pulse
                              && (!release_out.bg_read_pulse || release_out.bg_address == power_out.bg_address)
                              && release_out.rec_room == power_out.rec_room
                              && release_out.out_valid == power_out.out_valid
                              && release_out.out_data == power_out.out_data
                              && release_out.out_last == power_out.out_last
                              && release_out.out_bg == power_out.out_bg
                              && release_out.region_release_pulse == power_out.region_release_pulse
                              && (!release_out.region_release_pulse
                                  || release_out.region_release_id == power_out.region_release_id)
                              && release_out.slot_release_pulse == power_out.slot_release_pulse
                              && (!release_out.slot_release_pulse
                                  || release_out.slot_release_id == power_out.slot_release_id)
                              && release_out.block_done_pulse == power_out.block_done_pulse
                              && release_out.block_done_bank == power_out.block_done_bank);
    end
  end

endmodule
