module tcspc_slice (
  input  logic        hclk,
  input  logic        tclk,
  input  logic        hrst_n,
  input  logic        trst_n,
  input  logic [7:0]  tdc_valid,
  input  logic [95:0] tdc_time,
  output logic [63:0] tdc_dither,
  output logic [7:0]  ev_valid,
  output logic [55:0] ev_bin,
  input  logic [7:0]  cfg_enable,
  input  logic [95:0] cfg_shift,
  input  logic [11:0] cfg_period,
  input  logic [15:0] cfg_scale,
  input  logic        bk_valid,
  input  logic [9:0]  bk_addr,
  input  logic        bk_page,
  input  logic        dr_valid,
  input  logic [9:0]  dr_addr,
  input  logic        dr_page,
  output logic [15:0] dr_data,
  output logic        clear_done,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [7:0]  enable_tclk;
  logic [95:0] shift_tclk;
  logic [11:0] period_tclk;
  logic [15:0] scale_tclk;
  logic        clear_done_tclk;
  logic        bank_clear_done;

  logic [7:0]  event_valid;
  logic [55:0] event_bin;

  logic        increment_valid;
  logic [9:0]  increment_address;
  logic        increment_page;
  logic        drain_valid;
  logic [9:0]  drain_address;
  logic        drain_page;

  logic        drain_data_valid0;
  logic [15:0] drain_data0;
  logic        clear_done0;
  logic        drain_data_valid1;
  logic [15:0] drain_data1;
  logic        clear_done1;

  logic        unused_test;

  // configuration
  slice_config u_slice_config (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .tclk            (tclk),
    .trst_n          (trst_n),
    .cfg_enable      (cfg_enable),
    .cfg_shift       (cfg_shift),
    .cfg_period      (cfg_period),
    .cfg_scale       (cfg_scale),
    .bank_clear_done (bank_clear_done),
    .clear_done      (clear_done),
    .enable_tclk     (enable_tclk),
    .shift_tclk      (shift_tclk),
    .period_tclk     (period_tclk),
    .scale_tclk      (scale_tclk),
    .clear_done_tclk (clear_done_tclk)
  );

  // front ends
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    front_end #(
      .DITHER_SEED (8'(channel + 1))
    ) u_front_end (
      .clk         (tclk),
      .rst_n       (trst_n),
      .enable      (enable_tclk[channel]),
      .clear_done  (clear_done_tclk),
      .shift       (shift_tclk[12*channel +: 12]),
      .period      (period_tclk),
      .scale       (scale_tclk),
      .tdc_valid   (tdc_valid[channel]),
      .tdc_time    (tdc_time[12*channel +: 12]),
      .tdc_dither  (tdc_dither[8*channel +: 8]),
      .event_valid (event_valid[channel]),
      .event_bin   (event_bin[7*channel +: 7])
    );
  end

  // events into hclk
  event_xfer u_event_xfer (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .event_valid (event_valid),
    .event_bin   (event_bin),
    .ev_valid    (ev_valid),
    .ev_bin      (ev_bin)
  );

  // bank request registers
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      increment_valid <= 1'b0;
      increment_address <= 10'd0;
      increment_page <= 1'b0;
      drain_valid <= 1'b0;
      drain_address <= 10'd0;
      drain_page <= 1'b0;
    end else begin
      increment_valid <= bk_valid;
      increment_address <= bk_addr;
      increment_page <= bk_page;
      drain_valid <= dr_valid;
      drain_address <= dr_addr;
      drain_page <= dr_page;
    end
  end

  // page units
  page_unit u_page_unit0 (
    .clk               (hclk),
    .rst_n             (hrst_n),
    .increment_valid   (increment_valid & ~increment_page),
    .increment_address (increment_address),
    .drain_valid       (drain_valid & ~drain_page),
    .drain_address     (drain_address),
    .drain_data_valid  (drain_data_valid0),
    .drain_data        (drain_data0),
    .clear_done        (clear_done0)
  );

  page_unit u_page_unit1 (
    .clk               (hclk),
    .rst_n             (hrst_n),
    .increment_valid   (increment_valid & increment_page),
    .increment_address (increment_address),
    .drain_valid       (drain_valid & drain_page),
    .drain_address     (drain_address),
    .drain_data_valid  (drain_data_valid1),
    .drain_data        (drain_data1),
    .clear_done        (clear_done1)
  );

  assign bank_clear_done = clear_done0 & clear_done1;

  // drain data register
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      dr_data <= 16'h0000;
    end else begin
      dr_data <= ({16{drain_data_valid0}} & drain_data0) | ({16{drain_data_valid1}} & drain_data1);
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;
  assign unused_test = ^{scan_en, test_mode, scan_in};

endmodule
