module pbd_tag_array (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        claim,
  input  logic [4:0]  claim_slot,
  input  logic [26:0] claim_addr,
  input  logic        complete,
  input  logic [4:0]  complete_slot,
  input  logic [26:0] lookup_addr,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot
);

  logic [31:0][26:0] tag_addr;
  logic [31:0]       tag_valid;
  logic [31:0]       tag_ready;
  logic [31:0]       claim_match;
  logic [31:0]       lookup_match;
  logic [4:0]        match_slot;
  logic              claim_clock;

  // compares
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      claim_match[i] = tag_addr[i] == claim_addr;
      lookup_match[i] = tag_valid[i] & tag_ready[i] & (tag_addr[i] == lookup_addr);
    end
  end

  // at most one entry holds an address, so the slot is an OR of the matching indices
  always_comb begin
    match_slot = '0;
    for (int i = 0; i < 32; i++) begin
      match_slot = match_slot | ({5{lookup_match[i]}} & 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit <= |lookup_match;
    lookup_slot <= match_slot;
  end

  // entries
  // A claim takes priority over the completion of an older block in the same slot, and a
  // flush over both.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (reset || flush) begin
        tag_valid[i] <= 1'b0;
        tag_ready[i] <= 1'b0;
      end else if (claim && claim_slot == 5'(i)) begin
        tag_valid[i] <= 1'b1;
        tag_ready[i] <= 1'b0;
      end else begin
        if (claim && claim_match[i]) begin
          tag_valid[i] <= 1'b0;
        end
        if (complete && complete_slot == 5'(i)) begin
          tag_ready[i] <= 1'b1;
        end
      end
    end
  end

  pbd_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim),
    .test_enable (scan_en),
    .gated_clk   (claim_clock)
  );

  always_ff @(posedge claim_clock) begin
    for (int i = 0; i < 32; i++) begin
      if (claim_slot == 5'(i)) begin
        tag_addr[i] <= claim_addr;
      end
    end
  end

endmodule
