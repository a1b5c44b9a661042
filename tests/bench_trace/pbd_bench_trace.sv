// Trace monitor for the bench, bound into pbd_tb by make bench-trace (run r13). It changes no
// stimulus and makes no check: with +trace_edges it prints, for each core edge, the store's
// claims, the fetches and decode commands accepted, tl_fet_ready while a fetch is offered and
// not taken or while the bench holds vx_ready low, and the decode-done pulses; at the end of
// the run it prints the phases of the hclk rising edges against the last clk rising edge before
// them, over all hclk edges and over the hclk edges that start an AHB transfer to this block (the
// register crossings).
module pbd_bench_trace;
  realtime last_clk = 0;
  int phase_all[int];
  int phase_transfer[int];
  longint hclk_edges = 0;
  longint transfer_edges = 0;
  int phase_ps;
  bit tracing = 0;

  initial tracing = $test$plusargs("trace_edges");

  always @(posedge pbd_tb.clk) begin
    last_clk = $realtime;
    if (tracing) begin
      if (pbd_tb.dut.u_store.claim)
        $display("TRACE %0d claim slot %0d", pbd_tb.cycle + 1, pbd_tb.dut.u_store.wr_slot);
      if (pbd_tb.tl_dec_valid && pbd_tb.tl_dec_ready)
        $display("TRACE %0d decode %h slot %0d", pbd_tb.cycle + 1, pbd_tb.tl_dec_addr, pbd_tb.tl_dec_slot);
      if (pbd_tb.tl_fet_valid && pbd_tb.tl_fet_ready)
        $display("TRACE %0d fetch %h vertex %0d", pbd_tb.cycle + 1, pbd_tb.tl_fet_addr, pbd_tb.tl_fet_vertex);
      if (pbd_tb.tl_fet_valid && !pbd_tb.tl_fet_ready && pbd_tb.rst_n)
        $display("TRACE %0d fetch offered, tl_fet_ready low", pbd_tb.cycle + 1);
      if (!pbd_tb.tl_fet_valid && pbd_tb.rst_n && pbd_tb.vx_hold_low)
        $display("TRACE %0d no fetch offered, tl_fet_ready %0d", pbd_tb.cycle + 1, pbd_tb.tl_fet_ready);
      if (pbd_tb.tl_done_valid)
        $display("TRACE %0d done slot %0d", pbd_tb.cycle + 1, pbd_tb.tl_done_slot);
      if (pbd_tb.vx_valid && pbd_tb.vx_ready)
        $display("TRACE %0d vertex miss %0d", pbd_tb.cycle + 1, pbd_tb.vx_miss);
    end
  end

  always @(posedge pbd_tb.hclk) begin
    phase_ps = int'(($realtime - last_clk) * 1000.0);
    hclk_edges++;
    if (phase_all.exists(phase_ps))
      phase_all[phase_ps]++;
    else
      phase_all[phase_ps] = 1;
    if (pbd_tb.ahb_sel && pbd_tb.ahb_trans[1] && pbd_tb.ahb_ready) begin
      transfer_edges++;
      if (phase_transfer.exists(phase_ps))
        phase_transfer[phase_ps]++;
      else
        phase_transfer[phase_ps] = 1;
    end
  end

  final begin
    int low;
    int high;
    string listed;
    low = 1000000;
    high = -1;
    listed = "";
    foreach (phase_transfer[p]) begin
      if (p < low) low = p;
      if (p > high) high = p;
      listed = {listed, $sformatf(" %0d", p)};
    end
    $display("TRACE phases: %0d hclk edges at %0d distinct phases; %0d transfer edges at %0d distinct phases, %0d to %0d ps",
             hclk_edges, phase_all.num(), transfer_edges, phase_transfer.num(), low, high);
    $display("TRACE transfer phases ps:%s", listed);
  end
endmodule

bind pbd_tb pbd_bench_trace trace ();
