module slice_registers #(
  parameter int SLICE = 0
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [9:0]  bus_address,
  // bits 15:12 of the bus data are read only by slice 1, for its enable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bus_accept,
  output logic [7:0]  cfg_enable,
  output logic [95:0] cfg_shift,
  output logic [11:0] cfg_period,
  output logic [15:0] cfg_scale,
  output logic [31:0] read_return
);

  logic channel_access;
  logic [7:0] shift_write;
  logic enable_write;
  logic timebase_write;
  logic [11:0] data_low;
  logic [15:0] data_high;
  logic [7:0] data_enable;
  logic read_strobe;
  logic [9:0] read_address;
  logic read_channel;
  logic [31:0] read_word;
  logic [7:0] shift_clk;
  logic enable_clk;
  logic timebase_clk;

  // bus capture
  // Channels 8n to 8n+7 are the CHANNEL words whose address bits 4:3 equal the slice index.
  assign channel_access = bus_address[9:3] == 7'(SLICE);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      shift_write <= '0;
      enable_write <= 1'b0;
      timebase_write <= 1'b0;
      data_low <= '0;
      data_high <= '0;
      data_enable <= '0;
      read_strobe <= 1'b0;
      read_address <= '0;
    end else begin
      shift_write <= {8{bus_write & bus_accept & channel_access}} & (8'd1 << bus_address[2:0]);
      enable_write <= bus_write & (bus_address == 10'h020);
      timebase_write <= bus_write & (bus_address == 10'h023);
      data_low <= bus_data[11:0];
      data_high <= bus_data[31:16];
      data_enable <= bus_data[8*SLICE +: 8];
      read_strobe <= bus_read;
      read_address <= bus_address;
    end
  end

  // shifts
  for (genvar i = 0; i < 8; i++) begin : g_shift
    logic [11:0] shift;

    clock_gate u_gate (
      .clk(hclk),
      .enable(shift_write[i]),
      .test_enable(scan_en),
      .gated_clk(shift_clk[i])
    );

    always_ff @(posedge shift_clk[i] or negedge hrst_n) begin
      if (!hrst_n) begin
        shift <= 12'd0;
      end else begin
        shift <= data_low;
      end
    end

    assign cfg_shift[12*i +: 12] = shift;
  end

  // enables
  clock_gate u_enable_gate (
    .clk(hclk),
    .enable(enable_write),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_enable <= '0;
    end else begin
      cfg_enable <= data_enable;
    end
  end

  // timebase
  clock_gate u_timebase_gate (
    .clk(hclk),
    .enable(timebase_write),
    .test_enable(scan_en),
    .gated_clk(timebase_clk)
  );

  always_ff @(posedge timebase_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_period <= 12'd4000;
      cfg_scale <= 16'd2097;
    end else begin
      cfg_period <= data_low;
      cfg_scale <= data_high;
    end
  end

  // read return
  // Every slice holds the same timebase, and only slice 0 answers its reads.
  assign read_channel = read_address[9:3] == 7'(SLICE);

  always_comb begin
    read_word = '0;
    if (read_channel) begin
      read_word[11:0] = cfg_shift[12*read_address[2:0] +: 12];
    end
    if (read_address == 10'h020) begin
      read_word[8*SLICE +: 8] = cfg_enable;
    end
    if (SLICE == 0 && read_address == 10'h023) begin
      read_word = {cfg_scale, 4'd0, cfg_period};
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
