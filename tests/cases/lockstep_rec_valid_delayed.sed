/^  assign scan_out = 8'd0;$/a\
\
  logic rec_valid_early;\
\
  always_ff @(posedge clk) begin\
    rec_valid <= rec_valid_early;\
  end
s/^    \.out_valid (rec_valid),$/    .out_valid (rec_valid_early),/
