// Transpose writes of the isolated forward transform against release 1.2's write data.
module power_fwd_transform_miter #(
  parameter int IN_WIDTH = 10,
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [LANES*IN_WIDTH-1:0] in_sample,
  input  logic [3:0]                in_tag
);

  localparam int ENTRY_WIDTH = IN_WIDTH + 6;
  localparam int PHASES = 8 / LANES;

  // Functional mode holds test_enable at 0
  rdo_fwd_transform #(
    .IN_WIDTH (IN_WIDTH),
    .LANES    (LANES)
  ) isolated (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_sample   (in_sample),
    .in_tag      (in_tag),
    .out_valid   (),
    .out_word    (),
    .out_half    (),
    .out_coef    (),
    .out_last    (),
    .out_tag     ()
  );

  // The proof starts from any state, in the first cycle of a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // WRITE DATA
  // Release 1.2 feeds every entry from array_result, the lane of its column
  // in an even block and of its row in an odd one. The rest of the unit is
  // unchanged, so equal data in every write gives equal entries and outputs.
  logic [63:0] write_data_equal;

  for (genvar p = 0; p < 8; p++) begin : g_line
    for (genvar q = 0; q < 8; q++) begin : g_entry
      logic [15:0] release_data;

      assign release_data = isolated.array_parity ? isolated.array_result[p%LANES] : isolated.array_result[q%LANES];
      assign write_data_equal[8*p + q] = !isolated.g_line[p].g_entry[q].entry_write
                                       || isolated.g_line[p].g_entry[q].entry_data[ENTRY_WIDTH-1:0]
                                          == release_data[ENTRY_WIDTH-1:0];
    end
  end

  // LINE COPY
  // After a reset the copy equals array_select whenever a row is on its way
  // into the array. This makes the proof inductive.
  logic line_copy_equal;

  if (LANES == 2) begin : g_two
    assign line_copy_equal = (~|isolated.array_phase || isolated.array_line == isolated.array_select)
                           && isolated.row_phase[PHASES-1:1] == isolated.array_phase[PHASES-2:0];
  end else begin : g_four
    assign line_copy_equal = ~|isolated.row_phase || isolated.array_line == isolated.array_select;
  end

  always_comb begin
    if (started) begin
      line_copy_follows : assert (line_copy_equal);
      write_data_taken : assert (&write_data_equal);
    end
  end

endmodule
