module register_file (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  input  logic         phase_ok,
  input  logic         clear_done,
  input  logic         filling_page,
  input  logic         drain_busy,
  input  logic         overrun_pulse,
  input  logic         abort_pulse,
  input  logic [31:0]  drop_pulse,
  output logic [31:0]  cfg_enable,
  output logic [383:0] cfg_shift,
  output logic [223:0] cfg_window_low,
  output logic [223:0] cfg_window_high,
  output logic [63:0]  cfg_bank_map,
  output logic [11:0]  cfg_period,
  output logic [15:0]  cfg_scale
);

  logic request_seen;
  logic capture;
  logic decode;
  logic gather;
  logic access;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_data;
  logic [31:0] word_select;
  logic channel_group;
  logic single_group;
  logic drop_group;
  logic write_access;
  logic shift_allowed;
  logic shift_rejected;
  logic [31:0] channel_write;
  logic [31:0] channel_clk;
  logic enable_write;
  logic bank_map0_write;
  logic bank_map1_write;
  logic timebase_write;
  logic enable_clk;
  logic bank_map0_clk;
  logic bank_map1_clk;
  logic timebase_clk;
  logic [31:0] bank_map0;
  logic [31:0] bank_map1;
  logic status_write;
  logic overrun_clear;
  logic abort_clear;
  logic [31:0] drop_clear;
  logic cfg_error;
  logic [15:0] overrun_count;
  logic [15:0] abort_count;
  logic [511:0] drop_count;
  logic [25:0] channel_word;
  logic [15:0] drop_word;
  logic [31:0] single_word;
  logic [25:0] channel_read;
  logic [15:0] drop_read;
  logic [31:0] single_read;
  logic [31:0] read_value;

  // request from the ring node
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen & ~decode & ~gather & ~access & ~acknowledge;

  // capture, decode, gather and access
  // The request fields are held by the ring node while its request is high.
  // After the access, access_data holds the response: the data written or
  // the value read.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      decode <= 1'b0;
      gather <= 1'b0;
      access <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      decode <= capture;
      gather <= decode;
      access <= gather;
      if (capture) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_data;
      end else if (access && !access_write) begin
        access_data <= read_value;
      end
    end
  end

  // address decode
  // word_select is one-hot on the low five address bits. The groups are
  // CHANNEL (0x000), the single registers (0x020) and DROP_COUNT (0x040).
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      word_select <= '0;
      channel_group <= 1'b0;
      single_group <= 1'b0;
      drop_group <= 1'b0;
    end else if (decode) begin
      word_select <= 32'd1 << access_address[4:0];
      channel_group <= access_address[9:5] == 5'h00;
      single_group <= access_address[9:5] == 5'h01;
      drop_group <= access_address[9:5] == 5'h02;
    end
  end

  assign response_data = access_data;

  // acknowledge
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // write decode
  assign write_access = access & access_write;
  assign shift_allowed = access_data[11:0] < cfg_period;
  assign shift_rejected = write_access & channel_group & ~shift_allowed;
  assign enable_write = write_access & single_group & word_select[0];
  assign bank_map0_write = write_access & single_group & word_select[1];
  assign bank_map1_write = write_access & single_group & word_select[2];
  assign timebase_write = write_access & single_group & word_select[3];
  assign status_write = write_access & single_group & word_select[4];
  assign overrun_clear = write_access & single_group & word_select[5];
  assign abort_clear = write_access & single_group & word_select[6];

  // channel registers
  for (genvar c = 0; c < 32; c++) begin : g_channel
    logic [11:0] shift;
    logic [6:0] window_low;
    logic [6:0] window_high;

    assign channel_write[c] = write_access & channel_group & word_select[c] & shift_allowed;
    assign drop_clear[c] = write_access & drop_group & word_select[c];

    clock_gate u_gate (
      .clk(hclk),
      .enable(channel_write[c]),
      .test_enable(scan_en),
      .gated_clk(channel_clk[c])
    );

    always_ff @(posedge channel_clk[c] or negedge hrst_n) begin
      if (!hrst_n) begin
        shift <= 12'd0;
        window_low <= 7'd0;
        window_high <= 7'd127;
      end else begin
        shift <= access_data[11:0];
        window_low <= access_data[22:16];
        window_high <= access_data[30:24];
      end
    end

    assign cfg_shift[12*c +: 12] = shift;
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

  // enables, bank map and timebase
  clock_gate u_enable_gate (
    .clk(hclk),
    .enable(enable_write),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  clock_gate u_bank_map0_gate (
    .clk(hclk),
    .enable(bank_map0_write),
    .test_enable(scan_en),
    .gated_clk(bank_map0_clk)
  );

  clock_gate u_bank_map1_gate (
    .clk(hclk),
    .enable(bank_map1_write),
    .test_enable(scan_en),
    .gated_clk(bank_map1_clk)
  );

  clock_gate u_timebase_gate (
    .clk(hclk),
    .enable(timebase_write),
    .test_enable(scan_en),
    .gated_clk(timebase_clk)
  );

  always_ff @(posedge enable_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_enable <= '0;
    end else begin
      cfg_enable <= access_data;
    end
  end

  always_ff @(posedge bank_map0_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      bank_map0 <= 32'he4e4e4e4;
    end else begin
      bank_map0 <= access_data;
    end
  end

  always_ff @(posedge bank_map1_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      bank_map1 <= 32'he4e4e4e4;
    end else begin
      bank_map1 <= access_data;
    end
  end

  assign cfg_bank_map = {bank_map1, bank_map0};

  always_ff @(posedge timebase_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_period <= 12'd4000;
      cfg_scale <= 16'd2097;
    end else begin
      cfg_period <= access_data[11:0];
      cfg_scale <= access_data[31:16];
    end
  end

  // status and counters
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_error <= 1'b0;
    end else if (shift_rejected) begin
      cfg_error <= 1'b1;
    end else if (status_write && access_data[2]) begin
      cfg_error <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      overrun_count <= 16'd0;
    end else if (overrun_clear) begin
      overrun_count <= 16'd0;
    end else if (overrun_pulse && overrun_count != 16'hffff) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      abort_count <= 16'd0;
    end else if (abort_clear) begin
      abort_count <= 16'd0;
    end else if (abort_pulse && abort_count != 16'hffff) begin
      abort_count <= abort_count + 16'd1;
    end
  end

  // read mux
  always_comb begin
    channel_word = '0;
    drop_word = '0;
    for (int c = 0; c < 32; c++) begin
      channel_word = channel_word | ({26{word_select[c]}} & {cfg_window_high[7*c +: 7], cfg_window_low[7*c +: 7], cfg_shift[12*c +: 12]});
      drop_word = drop_word | ({16{word_select[c]}} & drop_count[16*c +: 16]);
    end
  end

  assign single_word = ({32{word_select[0]}} & cfg_enable)
                     | ({32{word_select[1]}} & bank_map0)
                     | ({32{word_select[2]}} & bank_map1)
                     | ({32{word_select[3]}} & {cfg_scale, 4'd0, cfg_period})
                     | ({32{word_select[4]}} & {27'd0, drain_busy, filling_page, cfg_error, clear_done, phase_ok})
                     | ({32{word_select[5]}} & {16'd0, overrun_count})
                     | ({32{word_select[6]}} & {16'd0, abort_count});

  // The registers lie along the whole strip, so the read is gathered into
  // three words one cycle before the access selects among them.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      channel_read <= '0;
      drop_read <= '0;
      single_read <= '0;
    end else if (gather) begin
      channel_read <= channel_word;
      drop_read <= drop_word;
      single_read <= single_word;
    end
  end

  assign read_value = ({32{channel_group}} & {1'b0, channel_read[25:19], 1'b0, channel_read[18:12], 4'd0, channel_read[11:0]})
                    | ({32{drop_group}} & {16'd0, drop_read})
                    | ({32{single_group}} & single_read);

endmodule
