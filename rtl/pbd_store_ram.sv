module pbd_store_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic macro_clock;

  // The macro sees an edge only when enabled. It holds rd_out while ce_in is low, so its outputs are
  // the same as with a free clock.
  pbd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clock),
    .ce_in   (ce_in)
  );

endmodule
