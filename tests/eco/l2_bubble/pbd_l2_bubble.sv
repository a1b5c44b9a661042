module pbd_l2_bubble #(
  parameter int RUN_LENGTH = 8
) (
  input  logic clk,

  input  logic request_valid,
  output logic request_ready,

  output logic l2_req_valid,
  input  logic l2_req_ready
);

  localparam int WIDTH = $clog2(RUN_LENGTH);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(RUN_LENGTH - 1);

  logic [WIDTH-1:0] run_count;
  logic             bubble;
  logic             accepted;

  // port gating
  assign l2_req_valid = request_valid & ~bubble;
  assign request_ready = l2_req_ready & ~bubble;
  assign accepted = l2_req_valid & l2_req_ready;

  // The run count and bubble have no reset. The fetcher holds request_valid low through a core reset,
  // and any cycle without a transfer clears both, so they are clear before the first request.
  always_ff @(posedge clk) begin
    if (accepted) begin
      run_count <= run_count + 1'b1;
    end else begin
      run_count <= '0;
    end
    bubble <= accepted & (run_count == LAST);
  end

endmodule
