module pbd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_reset,
  output logic reset
);

  logic first;
  logic second;
  logic port_stage;
  logic core_stage;

  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // The port stage leads the core stage by one edge, so the ready outputs are already low at
  // the first edge on which the logic behind them is reset.
  always_ff @(posedge clk) begin
    port_stage <= second;
    core_stage <= port_stage;
  end

  assign port_reset = ~port_stage;
  assign reset = ~core_stage;

endmodule
