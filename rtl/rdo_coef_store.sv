// Coefficient store of one form, spread over its two SRAMs.
module rdo_coef_store (
  input  logic        clk,
  input  logic        col_valid,
  input  logic [3:0]  col_word,
  input  logic [63:0] col_coef,
  // The bank bit of the tag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  col_tag,          // {bank, region}
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ram0_a_write,
  output logic [7:0]  ram0_a_address,
  output logic [31:0] ram0_a_data,
  output logic        ram1_a_write,
  output logic [7:0]  ram1_a_address,
  output logic [31:0] ram1_a_data,
  input  logic        read_enable,
  input  logic [2:0]  read_region,
  input  logic [3:0]  read_word,
  output logic        ram0_b_read,
  output logic [7:0]  ram0_b_address,
  output logic        ram1_b_read,
  output logic [7:0]  ram1_b_address,
  input  logic [31:0] ram0_b_data,
  input  logic [31:0] ram1_b_data,
  output logic [63:0] read_data
);

  // WRITE REGISTERS
  // Registered here so that they can be placed beside the macro pins.
  logic        write_valid;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= col_valid;
    write_address <= {1'b0, col_tag[2:0], col_word};
    write_data <= col_coef;
  end

  assign ram0_a_write = write_valid;
  assign ram0_a_address = write_address;
  assign ram0_a_data = write_data[31:0];
  assign ram1_a_write = write_valid;
  assign ram1_a_address = write_address;
  assign ram1_a_data = write_data[63:32];

  // WINNER READS
  // The quantizer registers the address and qualifies the enable with the
  // winner path's advance, so both go straight to the macros.
  assign ram0_b_read = read_enable;
  assign ram0_b_address = {1'b0, read_region, read_word};
  assign ram1_b_read = read_enable;
  assign ram1_b_address = {1'b0, read_region, read_word};
  assign read_data = {ram1_b_data, ram0_b_data};

endmodule
