// Coefficient store of one form, spread over its two SRAMs.
module rdo_coef_store #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                col_valid,
  input  logic [3:0]          col_word,
  // The half is always 0 at four lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                col_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16*LANES-1:0] col_coef,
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
  logic [7:0]          write_address;
  logic [16*LANES-1:0] write_data;

  always_ff @(posedge clk) begin
    write_address <= {1'b0, col_tag[2:0], col_word};
    write_data <= col_coef;
  end

  assign ram0_a_address = write_address;
  assign ram1_a_address = write_address;

  // At two lanes half 0 goes to ram0 and half 1 to ram1, from the same data
  // register. Each enable keeps a register of its own next to its macro.
  if (LANES == 4) begin : g_four_write
    logic write_valid;

    always_ff @(posedge clk) begin
      write_valid <= col_valid;
    end

    assign ram0_a_write = write_valid;
    assign ram0_a_data = write_data[31:0];
    assign ram1_a_write = write_valid;
    assign ram1_a_data = write_data[63:32];
  end else begin : g_two_write
    logic write_low;
    logic write_high;

    always_ff @(posedge clk) begin
      write_low <= col_valid & ~col_half;
      write_high <= col_valid & col_half;
    end

    assign ram0_a_write = write_low;
    assign ram0_a_data = write_data;
    assign ram1_a_write = write_high;
    assign ram1_a_data = write_data;
  end

  // WINNER READS
  // The quantizer registers the address and qualifies the enable with the
  // winner path's advance, so both go straight to the macros.
  assign ram0_b_read = read_enable;
  assign ram0_b_address = {1'b0, read_region, read_word};
  assign ram1_b_read = read_enable;
  assign ram1_b_address = {1'b0, read_region, read_word};
  assign read_data = {ram1_b_data, ram0_b_data};

endmodule
