module pbd_fetch #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ports_open,
  input  logic        tl_fet_valid,
  output logic        tl_fet_ready,
  input  logic [26:0] tl_fet_addr,
  input  logic [4:0]  tl_fet_vertex,
  output logic [26:0] lookup_addr,
  input  logic        lookup_hit,
  input  logic [4:0]  lookup_slot,
  output logic        read_valid,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_word,
  output logic [1:0]  macro_bank,
  output logic        macro_hit,
  output logic        select_valid,
  output logic        select_miss,
  output logic [1:0]  select_bank,
  input  logic        transfer,
  output logic        fetch_miss
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  request_valid;
  logic [4:0]            request_vertex;
  logic                  lookup_valid;
  logic [4:0]            lookup_vertex;
  logic                  macro_valid;
  logic                  macro_miss;
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] in_flight_kept;
  logic [COUNT_BITS-1:0] in_flight_freed;
  logic                  room_kept;
  logic                  room_freed;

  // request register at the port
  always_ff @(posedge clk) begin
    lookup_addr <= tl_fet_addr;
    request_vertex <= tl_fet_vertex;
  end

  // queue reservation
  // in_flight counts fetches from the compare stage to the transfer. The port is opened
  // only if a queue entry is left for a fetch accepted at the next edge even when the one
  // just offered is accepted now, so no fetch ever waits behind the compare. Both outcomes
  // of the transfer are prepared, so vx_ready only selects between them.
  assign in_flight_kept = in_flight + COUNT_BITS'(request_valid);
  assign in_flight_freed = in_flight_kept - 1'b1;
  assign room_kept = int'(in_flight_kept) + int'(tl_fet_ready) < DEPTH;
  assign room_freed = int'(in_flight_freed) + int'(tl_fet_ready) < DEPTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      in_flight <= '0;
      tl_fet_ready <= 1'b0;
    end else begin
      request_valid <= tl_fet_valid & tl_fet_ready;
      in_flight <= transfer ? in_flight_freed : in_flight_kept;
      tl_fet_ready <= ports_open & (transfer ? room_freed : room_kept);
    end
  end

  // compare stage, with hit and slot registered in the tag array
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
    lookup_vertex <= request_vertex;
  end

  assign read_valid = lookup_valid & lookup_hit;
  assign read_bank = lookup_slot[1:0];
  assign read_word = {lookup_slot[4:2], lookup_vertex};
  assign fetch_miss = lookup_valid & ~lookup_hit;

  // macro read and bank register stages
  assign macro_hit = macro_valid & ~macro_miss;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      macro_valid <= lookup_valid;
      select_valid <= macro_valid;
    end
    macro_miss <= ~lookup_hit;
    macro_bank <= lookup_slot[1:0];
    select_miss <= macro_miss;
    select_bank <= macro_bank;
  end

endmodule
