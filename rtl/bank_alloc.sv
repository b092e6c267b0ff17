module bank_alloc (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic [31:0]  request,
  input  logic [159:0] head_group,
  input  logic         fill_page,
  output logic [31:0]  grant,
  output logic         bk_valid,
  output logic [9:0]   bk_addr,
  output logic         bk_page
);

  logic [9:0] selected_addr;

  round_robin32 u_arbiter (
    .clk     (hclk),
    .rst_n   (hrst_n),
    .request (request),
    .grant   (grant)
  );

  // crossbar
  always_comb begin
    selected_addr = '0;
    for (int channel = 0; channel < 32; channel++) begin
      selected_addr = selected_addr | ({10{grant[channel]}} & {5'(channel), head_group[5*channel +: 5]});
    end
  end

  // the page is taken here, at the grant
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      bk_valid <= 1'b0;
      bk_addr <= '0;
      bk_page <= 1'b0;
    end else begin
      bk_valid <= |request;
      bk_addr <= selected_addr;
      bk_page <= fill_page;
    end
  end

endmodule
