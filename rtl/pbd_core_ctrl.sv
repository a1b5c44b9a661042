module pbd_core_ctrl (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         control_request,
  input  logic [1:0]   control_held,
  output logic         control_acknowledge,
  output logic         status_request,
  output logic [129:0] status_held,
  input  logic         status_acknowledge,
  input  logic         l2_idle,
  input  logic         block_done,
  input  logic         fetch_hit,
  input  logic         fetch_miss,
  input  logic         header_error,
  output logic         stop,
  output logic         flush,
  output logic         ports_open,
  output logic         ports_enable
);

  logic [1:0]  control;
  logic        control_received;
  logic [31:0] blocks;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] header_errors;
  logic        status_idle;

  // control from the fabric
  pbd_cdc_receive #(
    .WIDTH (2)
  ) u_control_receive (
    .clk         (clk),
    .reset       (reset),
    .request     (control_request),
    .held        (control_held),
    .acknowledge (control_acknowledge),
    .value       (control),
    .received    (control_received)
  );

  assign stop = control[0];
  assign flush = control_received & control[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
    end else if (control_received) begin
      ports_open <= 1'b1;
    end
  end

  assign ports_enable = ports_open & ~port_reset;

  // event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      blocks <= '0;
      hits <= '0;
      misses <= '0;
      header_errors <= '0;
    end else begin
      if (block_done) begin
        blocks <= blocks + 32'd1;
      end
      if (fetch_hit) begin
        hits <= hits + 32'd1;
      end
      if (fetch_miss) begin
        misses <= misses + 32'd1;
      end
      if (header_error) begin
        header_errors <= header_errors + 32'd1;
      end
    end
  end

  // status to the fabric, one snapshot per handshake
  // The acknowledge phase travels with each snapshot, so the fabric can tell a snapshot
  // taken after its latest control word from an older one still in flight.
  pbd_cdc_send #(
    .WIDTH (130)
  ) u_status_send (
    .clk         (clk),
    .reset       (reset),
    .send        (status_idle),
    .data        ({control_acknowledge, l2_idle & stop, header_errors, misses, hits, blocks}),
    .acknowledge (status_acknowledge),
    .request     (status_request),
    .held        (status_held),
    .idle        (status_idle)
  );

endmodule
