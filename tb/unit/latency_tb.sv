module latency_tb;

  import tcspc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PROBES = 16;

  logic hclk;
  logic tclk;
  logic oclk;
  logic rclk;
  logic rst_n;
  logic [31:0] tdc_valid;
  logic [383:0] tdc_time;
  logic [255:0] tdc_dither;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_line;
  logic ring_in;
  logic ring_out;
  logic [7:0] scan_out;
  logic [255:0] code_in_use;

  clock_source u_clocks (
    .hclk(hclk),
    .tclk(tclk),
    .oclk(oclk),
    .rclk(rclk)
  );

  tcspc_top dut (
    .hclk(hclk),
    .tclk(tclk),
    .oclk(oclk),
    .rclk(rclk),
    .rst_n(rst_n),
    .link_rst_n(rst_n),
    .ring_rst_n(rst_n),
    .tdc_valid(tdc_valid),
    .tdc_time(tdc_time),
    .tdc_dither(tdc_dither),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(1'b1),
    .ro_last(ro_last),
    .ro_line(ro_line),
    .mark_pixel(1'b0),
    .mark_line(1'b0),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  tdc_model u_tdc (
    .tclk(tclk),
    .rst_n(rst_n),
    .tdc_dither(tdc_dither),
    .code_in_use(code_in_use)
  );

  ring_controller u_ring (
    .rclk(rclk),
    .rst_n(rst_n),
    .ring_rst_n(rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // port B of every SRAM: enable, write enable, address, data; index 4n + 2k + half
  logic [26:0] probe [PROBES];
  assign probe[0] = {dut.u_slice0.u_page_unit0.u_sram_lo.u_macro.B_MEN, dut.u_slice0.u_page_unit0.u_sram_lo.u_macro.B_WEN, dut.u_slice0.u_page_unit0.u_sram_lo.u_macro.B_ADDR, dut.u_slice0.u_page_unit0.u_sram_lo.u_macro.B_DIN};
  assign probe[1] = {dut.u_slice0.u_page_unit0.u_sram_hi.u_macro.B_MEN, dut.u_slice0.u_page_unit0.u_sram_hi.u_macro.B_WEN, dut.u_slice0.u_page_unit0.u_sram_hi.u_macro.B_ADDR, dut.u_slice0.u_page_unit0.u_sram_hi.u_macro.B_DIN};
  assign probe[2] = {dut.u_slice0.u_page_unit1.u_sram_lo.u_macro.B_MEN, dut.u_slice0.u_page_unit1.u_sram_lo.u_macro.B_WEN, dut.u_slice0.u_page_unit1.u_sram_lo.u_macro.B_ADDR, dut.u_slice0.u_page_unit1.u_sram_lo.u_macro.B_DIN};
  assign probe[3] = {dut.u_slice0.u_page_unit1.u_sram_hi.u_macro.B_MEN, dut.u_slice0.u_page_unit1.u_sram_hi.u_macro.B_WEN, dut.u_slice0.u_page_unit1.u_sram_hi.u_macro.B_ADDR, dut.u_slice0.u_page_unit1.u_sram_hi.u_macro.B_DIN};
  assign probe[4] = {dut.u_slice1.u_page_unit0.u_sram_lo.u_macro.B_MEN, dut.u_slice1.u_page_unit0.u_sram_lo.u_macro.B_WEN, dut.u_slice1.u_page_unit0.u_sram_lo.u_macro.B_ADDR, dut.u_slice1.u_page_unit0.u_sram_lo.u_macro.B_DIN};
  assign probe[5] = {dut.u_slice1.u_page_unit0.u_sram_hi.u_macro.B_MEN, dut.u_slice1.u_page_unit0.u_sram_hi.u_macro.B_WEN, dut.u_slice1.u_page_unit0.u_sram_hi.u_macro.B_ADDR, dut.u_slice1.u_page_unit0.u_sram_hi.u_macro.B_DIN};
  assign probe[6] = {dut.u_slice1.u_page_unit1.u_sram_lo.u_macro.B_MEN, dut.u_slice1.u_page_unit1.u_sram_lo.u_macro.B_WEN, dut.u_slice1.u_page_unit1.u_sram_lo.u_macro.B_ADDR, dut.u_slice1.u_page_unit1.u_sram_lo.u_macro.B_DIN};
  assign probe[7] = {dut.u_slice1.u_page_unit1.u_sram_hi.u_macro.B_MEN, dut.u_slice1.u_page_unit1.u_sram_hi.u_macro.B_WEN, dut.u_slice1.u_page_unit1.u_sram_hi.u_macro.B_ADDR, dut.u_slice1.u_page_unit1.u_sram_hi.u_macro.B_DIN};
  assign probe[8] = {dut.u_slice2.u_page_unit0.u_sram_lo.u_macro.B_MEN, dut.u_slice2.u_page_unit0.u_sram_lo.u_macro.B_WEN, dut.u_slice2.u_page_unit0.u_sram_lo.u_macro.B_ADDR, dut.u_slice2.u_page_unit0.u_sram_lo.u_macro.B_DIN};
  assign probe[9] = {dut.u_slice2.u_page_unit0.u_sram_hi.u_macro.B_MEN, dut.u_slice2.u_page_unit0.u_sram_hi.u_macro.B_WEN, dut.u_slice2.u_page_unit0.u_sram_hi.u_macro.B_ADDR, dut.u_slice2.u_page_unit0.u_sram_hi.u_macro.B_DIN};
  assign probe[10] = {dut.u_slice2.u_page_unit1.u_sram_lo.u_macro.B_MEN, dut.u_slice2.u_page_unit1.u_sram_lo.u_macro.B_WEN, dut.u_slice2.u_page_unit1.u_sram_lo.u_macro.B_ADDR, dut.u_slice2.u_page_unit1.u_sram_lo.u_macro.B_DIN};
  assign probe[11] = {dut.u_slice2.u_page_unit1.u_sram_hi.u_macro.B_MEN, dut.u_slice2.u_page_unit1.u_sram_hi.u_macro.B_WEN, dut.u_slice2.u_page_unit1.u_sram_hi.u_macro.B_ADDR, dut.u_slice2.u_page_unit1.u_sram_hi.u_macro.B_DIN};
  assign probe[12] = {dut.u_slice3.u_page_unit0.u_sram_lo.u_macro.B_MEN, dut.u_slice3.u_page_unit0.u_sram_lo.u_macro.B_WEN, dut.u_slice3.u_page_unit0.u_sram_lo.u_macro.B_ADDR, dut.u_slice3.u_page_unit0.u_sram_lo.u_macro.B_DIN};
  assign probe[13] = {dut.u_slice3.u_page_unit0.u_sram_hi.u_macro.B_MEN, dut.u_slice3.u_page_unit0.u_sram_hi.u_macro.B_WEN, dut.u_slice3.u_page_unit0.u_sram_hi.u_macro.B_ADDR, dut.u_slice3.u_page_unit0.u_sram_hi.u_macro.B_DIN};
  assign probe[14] = {dut.u_slice3.u_page_unit1.u_sram_lo.u_macro.B_MEN, dut.u_slice3.u_page_unit1.u_sram_lo.u_macro.B_WEN, dut.u_slice3.u_page_unit1.u_sram_lo.u_macro.B_ADDR, dut.u_slice3.u_page_unit1.u_sram_lo.u_macro.B_DIN};
  assign probe[15] = {dut.u_slice3.u_page_unit1.u_sram_hi.u_macro.B_MEN, dut.u_slice3.u_page_unit1.u_sram_hi.u_macro.B_WEN, dut.u_slice3.u_page_unit1.u_sram_hi.u_macro.B_ADDR, dut.u_slice3.u_page_unit1.u_sram_hi.u_macro.B_DIN};

  // writes of a nonzero count, stamped with the hclk edge that samples them
  int write_probe [$];
  int write_address [$];
  int write_data [$];
  realtime write_edge [$];

  initial begin
    forever begin
      logic [26:0] seen [PROBES];
      @(negedge hclk);
      #(3.9);
      seen = probe;
      @(posedge hclk);
      for (int k = 0; k < PROBES; k++) begin
        if (seen[k][26] === 1'b1 && seen[k][25] === 1'b1 && seen[k][15:0] !== 16'd0) begin
          write_probe.push_back(k);
          write_address.push_back(int'(seen[k][24:16]));
          write_data.push_back(int'(seen[k][15:0]));
          write_edge.push_back($realtime);
        end
      end
    end
  end

  config_t setting;
  int unsigned random_state;
  real worst;
  int limit_cycles;

  initial begin
    logic [31:0] value;
    bit lost;
    rst_n = 1'b1;
    tdc_valid = '0;
    tdc_time = '0;
    random_state = 32'h2545_f491;
    worst = 0.0;
    limit_cycles = 14;
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    setting = reset_config();
    setting.enable = '1;
    #(1000.0);
    rst_n = 1'b0;
    #(250.0);
    @(u_clocks.frame_start);
    #(2.0);
    rst_n = 1'b1;

    u_ring.access(1'b1, REG_ENABLE, setting.enable, value, lost);
    if (lost) begin
      fail("ENABLE write lost");
    end
    repeat (700) @(posedge hclk);

    // one conversion at a time, on both tclk edges of the 25 ns frame
    for (int c = 0; c < CHANNELS; c++) begin
      for (int phase = 0; phase < 2; phase++) begin
        measure(c, 8 * phase + 4 * (c % 2) + 1, phase);
      end
    end

    $display("longest: %0.2f hclk cycles from the tdc_valid edge to the SRAM write", worst);
    $display("FIGURE latency_cycles %0d", int'($ceil(worst - 0.01)));
    if (error_count != 0) begin
      $display("FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("PASS");
    $finish;
  end

  // drive one conversion for a chosen bin and time its write into its bank
  task automatic measure(int channel, int bin, int phase);
    realtime sampled;
    int dither;
    int start;
    int time_code;
    int address;
    int slice;
    int wanted_probe;
    realtime limit;
    bit found;
    real cycles;

    @(u_clocks.frame_start);
    if (phase == 0) begin
      @(posedge tclk);
    end
    #(1.0);
    sampled = $realtime - 1.0 + TCLK_NS;
    dither = int'(code_in_use[8*channel +: 8]);
    start = bin_start(bin, int'(setting.period), int'(setting.scale));
    time_code = time_for(start + 5, dither, 0, int'(setting.period));
    tdc_valid = 32'd1 << channel;
    tdc_time = '0;
    tdc_time[12*channel +: 12] = 12'(time_code);
    @(posedge tclk);
    #(1.0);
    tdc_valid = '0;

    address = 32 * channel + bin / 4;
    slice = bank_of(setting, channel, bin);
    found = 1'b0;
    limit = sampled + 40.0 * HCLK_NS;
    while ($realtime < limit && !found) begin
      @(posedge hclk);
      while (write_probe.size() > 0) begin
        wanted_probe = write_probe.pop_front();
        if (wanted_probe / 4 == slice && (wanted_probe % 2) == address / 512 && write_address[0] == address % 512 && write_data[0] == 1 && write_edge[0] > sampled) begin
          cycles = (write_edge[0] - sampled) / HCLK_NS;
          found = 1'b1;
          if (cycles > worst) begin
            worst = cycles;
          end
          if (cycles > real'(limit_cycles) + 0.01) begin
            fail($sformatf("channel %0d bin %0d written %0.2f hclk cycles after tdc_valid", channel, bin, cycles));
          end
        end
        void'(write_address.pop_front());
        void'(write_data.pop_front());
        void'(write_edge.pop_front());
      end
    end
    if (!found) begin
      fail($sformatf("no write for channel %0d bin %0d in bank %0d", channel, bin, slice));
    end
    repeat (10) @(posedge hclk);
  endtask

endmodule
