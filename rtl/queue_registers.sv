module queue_registers (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [9:0]   bus_address,
  // only the window fields of the bus data are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bus_accept,
  input  logic [31:0]  drop_pulse,
  output logic [223:0] cfg_window_low,
  output logic [223:0] cfg_window_high,
  output logic [31:0]  read_return
);

  logic [31:0] word_select;
  logic channel_access;
  logic drop_access;
  logic [31:0] window_write;
  logic [31:0] drop_clear;
  logic [6:0] data_low;
  logic [6:0] data_high;
  logic read_strobe;
  logic [9:0] read_address;
  logic [31:0] window_clk;
  logic [511:0] drop_count;
  logic [31:0] read_word;

  // bus capture
  assign word_select = 32'd1 << bus_address[4:0];
  assign channel_access = bus_address[9:5] == 5'h00;
  assign drop_access = bus_address[9:5] == 5'h02;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      window_write <= '0;
      drop_clear <= '0;
      data_low <= '0;
      data_high <= '0;
      read_strobe <= 1'b0;
      read_address <= '0;
    end else begin
      window_write <= {32{bus_write & bus_accept & channel_access}} & word_select;
      drop_clear <= {32{bus_write & drop_access}} & word_select;
      data_low <= bus_data[22:16];
      data_high <= bus_data[30:24];
      read_strobe <= bus_read;
      read_address <= bus_address;
    end
  end

  // windows and drop counters
  for (genvar c = 0; c < 32; c++) begin : g_word
    logic [6:0] window_low;
    logic [6:0] window_high;

    clock_gate u_gate (
      .clk(hclk),
      .enable(window_write[c]),
      .test_enable(scan_en),
      .gated_clk(window_clk[c])
    );

    always_ff @(posedge window_clk[c] or negedge hrst_n) begin
      if (!hrst_n) begin
        window_low <= 7'd0;
        window_high <= 7'd127;
      end else begin
        window_low <= data_low;
        window_high <= data_high;
      end
    end

    assign cfg_window_low[7*c +: 7] = window_low;
    assign cfg_window_high[7*c +: 7] = window_high;

    always_ff @(posedge hclk or negedge hrst_n) begin
      if (!hrst_n) begin
        drop_count[16*c +: 16] <= 16'd0;
      end else if (drop_clear[c]) begin
        drop_count[16*c +: 16] <= 16'd0;
      end else if (drop_pulse[c] && drop_count[16*c +: 16] != 16'hffff) begin
        drop_count[16*c +: 16] <= drop_count[16*c +: 16] + 16'd1;
      end
    end
  end

  // read return
  always_comb begin
    read_word = '0;
    if (read_address[9:5] == 5'h00) begin
      read_word[22:16] = cfg_window_low[7*read_address[4:0] +: 7];
      read_word[30:24] = cfg_window_high[7*read_address[4:0] +: 7];
    end
    if (read_address[9:5] == 5'h02) begin
      read_word[15:0] = drop_count[16*read_address[4:0] +: 16];
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      read_return <= '0;
    end else if (read_strobe) begin
      read_return <= read_word;
    end else begin
      read_return <= '0;
    end
  end

endmodule
