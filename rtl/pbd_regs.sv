module pbd_regs #(
  parameter int LANES = 8
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_write,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  output logic         control_request,
  output logic [1:0]   control_held,
  input  logic         control_acknowledge,
  input  logic         status_request,
  input  logic [129:0] status_held,
  output logic         status_acknowledge,
  input  logic         ports_open
);

  logic         access;
  logic         write_ctrl;
  logic         write_cmd;
  logic         write_flush;
  logic [31:0]  read_value;
  logic         stop;
  logic         pending;
  logic         flush_pending;
  logic         flush_in_flight;
  logic         l2_idle;
  logic         send;
  logic         control_idle;
  logic [129:0] status;
  logic         status_received;
  logic         status_current;
  logic         open_sync;

  assign ahb_readyout = 1'b1;
  assign ahb_resp = 1'b0;

  // address phase
  assign access = ahb_sel & ahb_trans[1] & ahb_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_cmd <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      write_ctrl <= access & ahb_write & (ahb_addr[11:2] == 10'd0);
      write_cmd <= access & ahb_write & (ahb_addr[11:2] == 10'd1);
      if (access && !ahb_write) begin
        ahb_rdata <= read_value;
      end
    end
  end

  // read data, with the data phase of a preceding write forwarded
  always_comb begin
    read_value = '0;
    if (ahb_addr[11:5] == 7'd0) begin
      case (ahb_addr[4:2])
        3'd0: read_value[0] = write_ctrl ? ahb_wdata[0] : stop;
        3'd2: read_value[2:0] = {flush_pending | flush_in_flight | write_flush, ~open_sync, l2_idle & ~write_ctrl};
        3'd3: read_value = {16'd0, 8'd8, 4'd0, 4'(LANES)};
        3'd4: read_value = status[31:0];
        3'd5: read_value = status[63:32];
        3'd6: read_value = status[95:64];
        3'd7: read_value = status[127:96];
        default: read_value = '0;
      endcase
    end
  end

  // data phase
  assign write_flush = write_cmd & ahb_wdata[0];

  // control to the core
  // Every control value is sent again while the core reports its ports closed, which covers
  // a core reset however short, and once after a fabric reset.
  assign send = control_idle & (pending | ~open_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stop <= 1'b0;
      pending <= 1'b1;
      flush_pending <= 1'b0;
      flush_in_flight <= 1'b0;
    end else begin
      if (write_ctrl) begin
        stop <= ahb_wdata[0];
      end
      pending <= write_ctrl | write_flush | (pending & ~send);
      flush_pending <= write_flush | (flush_pending & ~send);
      if (send) begin
        flush_in_flight <= flush_pending;
      end else if (control_idle) begin
        flush_in_flight <= 1'b0;
      end
    end
  end

  pbd_cdc_send #(
    .WIDTH (2)
  ) u_control_send (
    .clk         (hclk),
    .reset       (~hresetn),
    .send        (send),
    .data        ({flush_pending, stop}),
    .acknowledge (control_acknowledge),
    .request     (control_request),
    .held        (control_held),
    .idle        (control_idle)
  );

  // status and counters from the core
  pbd_cdc_receive #(
    .WIDTH (130)
  ) u_status_receive (
    .clk         (hclk),
    .reset       (~hresetn),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge),
    .value       (status),
    .received    (status_received)
  );

  pbd_sync u_open_sync (
    .clk (hclk),
    .d   (ports_open),
    .q   (open_sync)
  );

  // The idle copy is taken only from a snapshot made under the control value shown here,
  // so a write to CTRL clears it until the core has answered the new value.
  assign status_current = status_received & (status[129] == control_request) & control_idle & ~pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      l2_idle <= 1'b0;
    end else if (write_ctrl || !open_sync) begin
      l2_idle <= 1'b0;
    end else if (status_current) begin
      l2_idle <= status[128];
    end
  end

endmodule
