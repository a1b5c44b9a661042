module pbd_cdc_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             request,
  input  logic [WIDTH-1:0] held,
  output logic             acknowledge,
  output logic [WIDTH-1:0] value,
  output logic             received
);

  logic request_sync;
  logic take;

  pbd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      value <= '0;
      received <= 1'b0;
    end else begin
      received <= take;
      if (take) begin
        acknowledge <= request_sync;
        value <= held;
      end
    end
  end

endmodule
