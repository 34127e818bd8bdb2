// Activity window of the workload run: SAIF of the netlist and SRAM accesses.
`timescale 1ns/1ps

module power_window (
  input logic clk,
  input logic rst_n,
  input logic axil_rst_n
);

  bit open = 0;
  longint cycles = 0;
  string path;

  // The SAIF counts from time zero. A second run with +reset_only stops where
  // the window opens, and its counts are taken off this run's afterwards.
  initial begin
    if (!$value$plusargs("saif=%s", path)) $fatal(1, "power: no SAIF file given (+saif=FILE)");
    $dumpfile(path);
    $dumpvars(0, cappadocia_rdo_tb.dut);
    wait (rst_n && axil_rst_n);
    open = 1;
    if ($test$plusargs("reset_only")) $finish;
  end

  always @(posedge clk) if (open) cycles++;

  final $display("power: window of %0d core cycles ends at %0t", cycles, $time);

endmodule

// Accesses of each macro port at its clock edge, as the macro samples them.
module power_sram_count (
  input logic a_clk,
  input logic a_enable,
  input logic a_write,
  input logic a_read,
  input logic b_clk,
  input logic b_enable,
  input logic b_write,
  input logic b_read
);

  longint a_reads = 0;
  longint a_writes = 0;
  longint a_both = 0;
  longint b_reads = 0;
  longint b_writes = 0;
  longint b_both = 0;

  always @(posedge a_clk) begin
    if (cappadocia_rdo_tb.window.open && a_enable) begin
      if (a_write && a_read) a_both++;
      else if (a_write) a_writes++;
      else if (a_read) a_reads++;
    end
  end

  always @(posedge b_clk) begin
    if (cappadocia_rdo_tb.window.open && b_enable) begin
      if (b_write && b_read) b_both++;
      else if (b_write) b_writes++;
      else if (b_read) b_reads++;
    end
  end

  final begin
    $display("power: sram %m port A reads %0d writes %0d both %0d", a_reads, a_writes, a_both);
    $display("power: sram %m port B reads %0d writes %0d both %0d", b_reads, b_writes, b_both);
  end

endmodule

bind cappadocia_rdo_tb power_window window (
  .clk        (clk),
  .rst_n      (rst_n),
  .axil_rst_n (axil_rst_n)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_count sram_count (
  .a_clk    (A_CLK),
  .a_enable (A_MEN),
  .a_write  (A_WEN),
  .a_read   (A_REN),
  .b_clk    (B_CLK),
  .b_enable (B_MEN),
  .b_write  (B_WEN),
  .b_read   (B_REN)
);
