// Byte that the solver picks once and holds for the whole trace.
module free_constant (
  output wire [7:0] value
);

  assign value = $anyconst;

endmodule
