`timescale 1ns/1ps

module level_out_wide_level_tb;
  import rdo_pkg::*;

  localparam real PERIOD = 7.0;

  logic clk = 0;

  always #(PERIOD / 2.0) clk = !clk;

  // DUT
  logic        rst_n = 0;
  logic        win_advance = 0;
  logic        win_take = 0;
  logic        q_valid = 0;
  logic [3:0]  q_word = '0;
  logic [63:0] q_level = '0;
  logic        q_last = 0;
  logic        out_ready = 0;
  logic        level_room;
  logic        level_empty;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;

  rdo_level_out dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .win_advance (win_advance),
    .win_take    (win_take),
    .win         ('0),
    .bank0       ('0),
    .bank1       ('0),
    .q_valid     (q_valid),
    .q_word      (q_word),
    .q_level     (q_level),
    .q_last      (q_last),
    .level_room  (level_room),
    .level_empty (level_empty),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  // Inputs change half a period after the rising edge
  task automatic step();
    @(posedge clk);
    #(PERIOD / 2.0);
  endtask

  task automatic write_word(input logic [3:0] word, input logic [63:0] levels);
    q_valid = 1;
    win_advance = 1;
    q_word = word;
    q_level = levels;
    step();
    q_valid = 0;
    win_advance = 0;
  endtask

  // EXTREMES OF 13 BITS
  // With the header held at the output, both level pairs of a word are queued
  // and must come out as written.
  localparam logic [63:0] EXTREMES = {16'h0fff, 16'hf000, 16'hffff, 16'h0001};
  localparam logic [63:0] TOO_WIDE = {16'h0000, 16'h1000, 16'h0000, 16'h0000};

  logic [31:0] seen [3];

  initial begin
    repeat (4) step();
    rst_n = 1;
    step();

    win_take = 1;
    step();
    win_take = 0;
    write_word(4'd0, EXTREMES);

    out_ready = 1;
    for (int beat = 0; beat < 3; beat++) begin
      while (!out_valid) step();
      seen[beat] = out_data;
      step();
    end
    out_ready = 0;

    if (seen[1] !== EXTREMES[31:0] || seen[2] !== EXTREMES[63:32]) begin
      $error("level pairs came out as %08h %08h, expected %08h %08h",
             seen[1], seen[2], EXTREMES[31:0], EXTREMES[63:32]);
      $finish;
    end
    $display("level_out: levels of -4096 to 4095 passed through the FIFO unchanged");

    // OUT OF RANGE
    write_word(4'd1, TOO_WIDE);
    step();
    $display("level_out: a level of 4096 was written without a failed assertion");
    $finish;
  end

endmodule
