module round_robin32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] request,
  output logic [31:0] grant
);

  logic [31:0]      above_last;
  logic [63:0]      candidate;
  logic [6:0][63:0] prefix;
  logic [63:0]      seen;
  logic [63:0]      above;
  logic [63:0]      first;
  logic [31:0]      above_next;

  // requests above the last grant come first, then all requests from channel 0
  assign candidate = {request, request & above_last};

  // parallel prefix or, six levels
  assign prefix[0] = candidate;
  for (genvar level = 0; level < 6; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end
  assign seen = prefix[6];

  // lowest candidate, folded onto the channels
  assign above = seen << 1;
  assign first = candidate & ~above;
  assign grant = first[31:0] | first[63:32];

  // channels above the one granted, taken from the prefix so that the grant is not on this path
  assign above_next = seen[31] ? above[31:0] : above[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (seen[63]) begin
      above_last <= above_next;
    end
  end

endmodule
