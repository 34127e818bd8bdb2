`timescale 1ns/1ps

module lockstep_x_tb #(
  parameter int SAMPLES_PER_CYCLE = 2
);

  localparam int START_CYCLES = 5000;

  cappadocia_rdo_lockstep_tb #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_lockstep ();

  lockstep_x_groups u_groups ();

  // UNKNOWN VALUES AT THE PORTS
  // Every port is judged from the first cycle in which both reset pins are
  // high. rec_data and lvl_data come from registers without reset, which stay
  // unknown in both releases until the first background drains and trailers
  // have passed, so up to START_CYCLES an unknown value is accepted there
  // where release 1.2 shows exactly the same one.
  int cycle = 0;
  int checked = 0;
  int unknown_ports = 0;
  bit checking = 0;
  int shared_unknown [2] = '{0, 0};     // cycles of rec_data and lvl_data
  int last_shared [2] = '{-1, -1};

  `define LOCKSTEP_X_PORT(port) \
    if ($isunknown(u_lockstep.release_``port) || $isunknown(u_lockstep.current_``port)) begin \
      $display("LOCKSTEP FAIL cycle %0d port %s unknown: release_1.2 'h%h current 'h%h (at %0.1f ns)", \
               cycle, `"port`", u_lockstep.release_``port, u_lockstep.current_``port, $realtime); \
      unknown_ports++; \
    end

  `define LOCKSTEP_X_DATA_PORT(port, index) \
    if (cycle < START_CYCLES && $isunknown(u_lockstep.release_``port) \
        && u_lockstep.release_``port === u_lockstep.current_``port) begin \
      shared_unknown[index]++; \
      last_shared[index] = cycle; \
    end else begin \
      `LOCKSTEP_X_PORT(port) \
    end

  always @(posedge u_lockstep.sample_strobe) begin
    if (u_lockstep.rst_n === 1'b1 && u_lockstep.axil_rst_n === 1'b1) checking = 1;
    if (checking) begin
      `LOCKSTEP_X_PORT(scan_out)
      `LOCKSTEP_X_PORT(src_ready)
      `LOCKSTEP_X_PORT(cand_ready)
      `LOCKSTEP_X_PORT(rec_valid)
      `LOCKSTEP_X_DATA_PORT(rec_data, 0)
      `LOCKSTEP_X_PORT(rec_last)
      `LOCKSTEP_X_PORT(rec_bg)
      `LOCKSTEP_X_PORT(lvl_valid)
      `LOCKSTEP_X_DATA_PORT(lvl_data, 1)
      `LOCKSTEP_X_PORT(lvl_last)
      `LOCKSTEP_X_PORT(s_axil_awready)
      `LOCKSTEP_X_PORT(s_axil_wready)
      `LOCKSTEP_X_PORT(s_axil_bresp)
      `LOCKSTEP_X_PORT(s_axil_bvalid)
      `LOCKSTEP_X_PORT(s_axil_arready)
      `LOCKSTEP_X_PORT(s_axil_rdata)
      `LOCKSTEP_X_PORT(s_axil_rresp)
      `LOCKSTEP_X_PORT(s_axil_rvalid)
      checked++;
      if (unknown_ports > 0) begin
        $display("LOCKSTEP FAIL %0d port(s) unknown in cycle %0d", unknown_ports, cycle);
        $fatal(1);
      end
    end
    cycle++;
  end

  final begin
    $display("lockstep-x ports checked for unknown values in %0d of %0d cycles", checked, cycle);
    $display("lockstep-x unknown in both releases at the start: rec_data %0d cycles (last %0d), lvl_data %0d cycles (last %0d)",
             shared_unknown[0], last_shared[0], shared_unknown[1], last_shared[1]);
    if (checked == 0) $display("LOCKSTEP FAIL no cycle checked for unknown values");
  end

endmodule
