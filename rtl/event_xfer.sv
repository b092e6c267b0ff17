module event_xfer (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic [7:0]  event_valid,
  input  logic [55:0] event_bin,
  output logic [7:0]  ev_valid,
  output logic [55:0] ev_bin
);

  logic [1:0] phase;

  // hclk phase, 0 at the edges shared with tclk
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase <= 2'd0;
    end else if (phase[1]) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // capture from tclk
  // an f2 value launched at a common edge is taken 8.33 ns later at phase 1, and one
  // launched between common edges is taken 4.17 ns later at phase 2. the common edge
  // loads no event, so each f2 value gives one pulse. the bin loads at every edge
  // because at a common edge it takes the value it already holds.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ev_valid <= 8'd0;
      ev_bin <= 56'd0;
    end else begin
      ev_valid <= phase[1] ? 8'd0 : event_valid;
      ev_bin <= event_bin;
    end
  end

endmodule
