// Level output with its output register gated beside release 1.2's, on the same inputs.
module power_level_out_miter
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_advance,
  input  logic        win_take,
  input  winner_t     win,
  input  settings_t   bank0,
  input  settings_t   bank1,
  input  logic        q_valid,
  input  logic [3:0]  q_word,
  input  logic [63:0] q_level,
  input  logic        q_last,
  input  logic        out_ready
);

  logic        gated_level_room;
  logic        gated_level_empty;
  logic        gated_out_valid;
  logic [31:0] gated_out_data;
  logic        gated_out_last;
  logic        release_level_room;
  logic        release_level_empty;
  logic        release_out_valid;
  logic [31:0] release_out_data;
  logic        release_out_last;

  rdo_level_out gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .win_advance (win_advance),
    .win_take    (win_take),
    .win         (win),
    .bank0       (bank0),
    .bank1       (bank1),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_last      (q_last),
    .level_room  (gated_level_room),
    .level_empty (gated_level_empty),
    .out_valid   (gated_out_valid),
    .out_data    (gated_out_data),
    .out_last    (gated_out_last),
    .out_ready   (out_ready)
  );

  rdo_level_out_release12 release12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .win_advance (win_advance),
    .win_take    (win_take),
    .win         (win),
    .bank0       (bank0),
    .bank1       (bank1),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_last      (q_last),
    .level_room  (release_level_room),
    .level_empty (release_level_empty),
    .out_valid   (release_out_valid),
    .out_data    (release_out_data),
    .out_last    (release_out_last),
    .out_ready   (out_ready)
  );

  // SAME START STATE
  // Both copies start from one free state, as a single chip would.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (gated.write_pointer == release12.write_pointer);
      assume (gated.read_pointer == release12.read_pointer);
      assume (gated.count == release12.count);
      assume (gated.nonzero_count == release12.nonzero_count);
      assume (gated.last_position == release12.last_position);
      assume (gated.active == release12.active);
      assume (gated.trailer_pending == release12.trailer_pending);
      assume (gated.out_valid == release12.out_valid);
      assume (gated.out_last == release12.out_last);
      assume (gated.out_data == release12.out_data);
      assume (gated.g_entry[0].entry == release12.g_entry[0].entry);
      assume (gated.g_entry[1].entry == release12.g_entry[1].entry);
      assume (gated.g_entry[2].entry == release12.g_entry[2].entry);
      assume (gated.g_entry[3].entry == release12.g_entry[3].entry);
      assume (gated.g_entry[4].entry == release12.g_entry[4].entry);
      assume (gated.g_entry[5].entry == release12.g_entry[5].entry);
      assume (gated.g_entry[6].entry == release12.g_entry[6].entry);
      assume (gated.g_entry[7].entry == release12.g_entry[7].entry);
      assume (gated.g_entry[8].entry == release12.g_entry[8].entry);
      assume (gated.g_entry[9].entry == release12.g_entry[9].entry);
      assume (gated.g_entry[10].entry == release12.g_entry[10].entry);
      assume (gated.g_entry[11].entry == release12.g_entry[11].entry);
      assume (gated.g_entry[12].entry == release12.g_entry[12].entry);
      assume (gated.g_entry[13].entry == release12.g_entry[13].entry);
      assume (gated.g_entry[14].entry == release12.g_entry[14].entry);
      assume (gated.g_entry[15].entry == release12.g_entry[15].entry);
      assume (gated.g_entry[16].entry == release12.g_entry[16].entry);
    end
  end

  // Every quantized level fits 13 bits, which the entries rely on
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      assume ($signed(q_level[16*l +: 16]) == 16'($signed(q_level[16*l +: 13])));
    end
  end

  // EQUAL OUTPUTS AND STATE
  // The output register is a port and is compared in every cycle. The other
  // registers are compared too, which makes the property inductive.
  always_comb begin
    outputs_equal : assert (gated_level_room == release_level_room
                            && gated_level_empty == release_level_empty
                            && gated_out_valid == release_out_valid
                            && gated_out_data == release_out_data
                            && gated_out_last == release_out_last);
    state_equal : assert (gated.write_pointer == release12.write_pointer
                           && gated.read_pointer == release12.read_pointer
                           && gated.count == release12.count
                           && gated.nonzero_count == release12.nonzero_count
                           && gated.last_position == release12.last_position
                           && gated.active == release12.active
                           && gated.trailer_pending == release12.trailer_pending
                           && gated.out_valid == release12.out_valid
                           && gated.out_last == release12.out_last
                           && gated.out_data == release12.out_data
                           && gated.g_entry[0].entry == release12.g_entry[0].entry
                           && gated.g_entry[1].entry == release12.g_entry[1].entry
                           && gated.g_entry[2].entry == release12.g_entry[2].entry
                           && gated.g_entry[3].entry == release12.g_entry[3].entry
                           && gated.g_entry[4].entry == release12.g_entry[4].entry
                           && gated.g_entry[5].entry == release12.g_entry[5].entry
                           && gated.g_entry[6].entry == release12.g_entry[6].entry
                           && gated.g_entry[7].entry == release12.g_entry[7].entry
                           && gated.g_entry[8].entry == release12.g_entry[8].entry
                           && gated.g_entry[9].entry == release12.g_entry[9].entry
                           && gated.g_entry[10].entry == release12.g_entry[10].entry
                           && gated.g_entry[11].entry == release12.g_entry[11].entry
                           && gated.g_entry[12].entry == release12.g_entry[12].entry
                           && gated.g_entry[13].entry == release12.g_entry[13].entry
                           && gated.g_entry[14].entry == release12.g_entry[14].entry
                           && gated.g_entry[15].entry == release12.g_entry[15].entry
                           && gated.g_entry[16].entry == release12.g_entry[16].entry);
  end

endmodule
