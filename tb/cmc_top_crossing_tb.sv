// Crossing checker around the top bench, run by scripts/crossing_sim.py
module cmc_top_crossing_tb;

  cmc_top_tb bench ();

  // An output of u_cdc may change only in the time step of a rising edge of the clock whose
  // logic reads it, or while that logic's own reset (the synchronised one at u_cdc) is low.
  // A change anywhere else reaches that logic between its edges.
  realtime ring_rise_ns = -1.0;
  realtime clk_rise_ns = -1.0;
  int unsigned crossing_changes [2] = '{0, 0};
  int unsigned crossing_errors = 0;

  always @(posedge bench.ring_clk)
    ring_rise_ns = $realtime;

  always @(posedge bench.clk)
    clk_rise_ns = $realtime;

  function automatic void crossing_change(input string name, input bit ring_side, input logic reader_rst_n);
    if ($realtime == 0.0)
      return;
    crossing_changes[ring_side]++;
    if (reader_rst_n === 1'b0 || $realtime == (ring_side ? ring_rise_ns : clk_rise_ns))
      return;
    crossing_errors++;
    if (ring_side)
      $display("CROSSING ERROR u_cdc.%s changed at %.3f ns, off the edges of ring_clk and out of its reset",
               name, $realtime);
    else
      $display("CROSSING ERROR u_cdc.%s changed at %.3f ns, off the edges of clk and out of its reset",
               name, $realtime);
  endfunction

  // Read by ring_clk logic
  always @(bench.dut.u_cdc.ring_done)
    crossing_change("ring_done", 1'b1, bench.dut.u_cdc.ring_rst_n);
  always @(bench.dut.u_cdc.ring_idle)
    crossing_change("ring_idle", 1'b1, bench.dut.u_cdc.ring_rst_n);
  always @(bench.dut.u_cdc.ring_link)
    crossing_change("ring_link", 1'b1, bench.dut.u_cdc.ring_rst_n);
  always @(bench.dut.u_cdc.ring_rdata)
    crossing_change("ring_rdata", 1'b1, bench.dut.u_cdc.ring_rst_n);

  // Read by clk logic
  always @(bench.dut.u_cdc.core_valid)
    crossing_change("core_valid", 1'b0, bench.dut.u_cdc.rst_n);
  always @(bench.dut.u_cdc.core_write)
    crossing_change("core_write", 1'b0, bench.dut.u_cdc.rst_n);
  always @(bench.dut.u_cdc.core_addr)
    crossing_change("core_addr", 1'b0, bench.dut.u_cdc.rst_n);
  always @(bench.dut.u_cdc.core_wdata)
    crossing_change("core_wdata", 1'b0, bench.dut.u_cdc.rst_n);

  final
    $display("CROSSING %0d changes read by ring_clk logic, %0d read by clk logic, %0d errors",
             crossing_changes[1], crossing_changes[0], crossing_errors);

endmodule
