module pbd_cdc_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] held,
  output logic             idle
);

  logic acknowledge_sync;

  pbd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign idle = request == acknowledge_sync;

  // send is only raised while idle, so held stays still while a request is in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      held <= '0;
    end else if (send) begin
      request <= ~request;
      held <= data;
    end
  end

endmodule
