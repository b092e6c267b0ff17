`timescale 1ns / 1ps

module slice_xcheck_tb;

  localparam int CHANNELS = 8;
  localparam int BANK_WORDS = 1024;
  localparam int INCREMENTS = 400;
  localparam int READ_LATENCY = 4;

  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic hrst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [7:0] tdc_valid = '0;
  logic [95:0] tdc_time = '0;
  logic [63:0] tdc_dither;
  logic [7:0] ev_valid;
  logic [55:0] ev_bin;
  logic [7:0] cfg_enable = 8'hff;
  logic [95:0] cfg_shift = '0;
  logic [11:0] cfg_period = 12'd4000;
  logic [15:0] cfg_scale = 16'd2097;
  logic bk_valid = 1'b0;
  logic [9:0] bk_addr = '0;
  logic bk_page = 1'b0;
  logic dr_valid = 1'b0;
  logic [9:0] dr_addr = '0;
  logic dr_page = 1'b0;
  logic [15:0] dr_data;
  logic clear_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  bit checking = 1'b0;
  bit released = 1'b0;
  bit traffic = 1'b0;
  bit clear_seen = 1'b0;
  bit finished = 1'b0;
  int unknown_count = 0;
  int mismatch_count = 0;
  int sample_count = 0;
  int reported = 0;
  int hclk_cycle = 0;
  int tclk_cycle = 0;
  int traffic_cycle = 0;
  int events_seen = 0;
  int reads_checked = 0;
  int clear_cycle = -1;
  logic [7:0] last_valid [2];
  int expected_count [2][BANK_WORDS];
  bit read_pending [READ_LATENCY];
  int read_expected [READ_LATENCY];

  tcspc_slice dut (
    .hclk(hclk),
    .tclk(tclk),
    .hrst_n(hrst_n),
    .trst_n(trst_n),
    .tdc_valid(tdc_valid),
    .tdc_time(tdc_time),
    .tdc_dither(tdc_dither),
    .ev_valid(ev_valid),
    .ev_bin(ev_bin),
    .cfg_enable(cfg_enable),
    .cfg_shift(cfg_shift),
    .cfg_period(cfg_period),
    .cfg_scale(cfg_scale),
    .bk_valid(bk_valid),
    .bk_addr(bk_addr),
    .bk_page(bk_page),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .dr_page(dr_page),
    .dr_data(dr_data),
    .clear_done(clear_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // hclk and tclk rise together every 25 ns from 10 ns on
  initial begin
    #10;
    forever begin
      hclk = 1'b1;
      tclk = 1'b1;
      #4.167 hclk = 1'b0;
      #2.083 tclk = 1'b0;
      #2.083 hclk = 1'b1;
      #4.167 hclk = 1'b0;
      tclk = 1'b1;
      #4.167 hclk = 1'b1;
      #2.083 tclk = 1'b0;
      #2.083 hclk = 1'b0;
      #4.167;
    end
  end

  always @(posedge hclk) if (released) hclk_cycle <= hclk_cycle + 1;
  always @(posedge tclk) if (released) tclk_cycle <= tclk_cycle + 1;

  function automatic string cycle_text(input string clock_name, input int cycle);
    if (!released)
      return "while the resets are held";
    return $sformatf("%s cycle %0d after the release", clock_name, cycle);
  endfunction

  task automatic report_unknown(input string signal_name, input string clock_name, input int cycle);
    unknown_count = unknown_count + 1;
    if (reported < 20) begin
      $display("unknown %s at %0.3f ns, %s", signal_name, $realtime, cycle_text(clock_name, cycle));
      reported = reported + 1;
      if (reported == 20)
        finish_run();
    end
  endtask

  task automatic report_mismatch(input string what);
    mismatch_count = mismatch_count + 1;
    if (reported < 20) begin
      $display("mismatch at %0.3f ns: %s", $realtime, what);
      reported = reported + 1;
      if (reported == 20)
        finish_run();
    end
  endtask

  // dither codes
  always @(negedge tclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(tdc_dither))
        report_unknown("tdc_dither", "tclk", tclk_cycle);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!trst_n && tdc_dither[8 * channel +: 8] !== 8'(channel + 1))
          report_mismatch($sformatf("channel %0d dither %02h in reset", channel, tdc_dither[8 * channel +: 8]));
        if (trst_n && tdc_dither[8 * channel +: 8] === 8'h00)
          report_mismatch($sformatf("channel %0d dither 00", channel));
      end
    end
  end

  // hclk outputs
  always @(negedge hclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(ev_valid))
        report_unknown("ev_valid", "hclk", hclk_cycle);
      if ($isunknown(clear_done))
        report_unknown("clear_done", "hclk", hclk_cycle);
      if ($isunknown(scan_out))
        report_unknown("scan_out", "hclk", hclk_cycle);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (ev_valid[channel] === 1'b1) begin
          events_seen = events_seen + 1;
          if ($isunknown(ev_bin[7 * channel +: 7]))
            report_unknown($sformatf("ev_bin of channel %0d with ev_valid", channel), "hclk", hclk_cycle);
          if (last_valid[0][channel] && last_valid[1][channel])
            report_mismatch($sformatf("channel %0d valid in three cycles running", channel));
        end
      end
      if (ev_valid !== 8'h00 && !clear_seen)
        report_mismatch("ev_valid before clear_done");
      if (clear_done === 1'b1 && !clear_seen) begin
        clear_seen = 1'b1;
        clear_cycle = hclk_cycle;
      end
      if (clear_seen && clear_done !== 1'b1)
        report_mismatch("clear_done fell");
      last_valid[1] = last_valid[0];
      last_valid[0] = ev_valid;
    end
  end

  // conversions on every channel, every other tclk cycle
  always @(negedge tclk) begin
    if (traffic) begin
      traffic_cycle = traffic_cycle + 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        tdc_valid[channel] = ((traffic_cycle + channel) % 2) == 0;
        tdc_time[12 * channel +: 12] = 12'(256 + (211 * channel + 37 * traffic_cycle) % 3700);
      end
    end else begin
      tdc_valid = '0;
    end
  end

  // one hclk cycle of bank requests, with the read data of the request four cycles back
  task automatic bank_cycle(input bit increment, input logic [9:0] increment_address, input bit increment_page,
                            input bit drain, input logic [9:0] drain_address, input bit drain_page);
    @(negedge hclk);
    if (read_pending[READ_LATENCY - 1]) begin
      reads_checked = reads_checked + 1;
      if ($isunknown(dr_data))
        report_unknown("dr_data four cycles after dr_valid", "hclk", hclk_cycle);
      else if (dr_data !== 16'(read_expected[READ_LATENCY - 1]))
        report_mismatch($sformatf("dr_data %0d, %0d expected", dr_data, read_expected[READ_LATENCY - 1]));
    end
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_pending[stage] = read_pending[stage - 1];
      read_expected[stage] = read_expected[stage - 1];
    end
    read_pending[0] = drain;
    read_expected[0] = drain ? expected_count[drain_page][drain_address] : 0;
    if (drain)
      expected_count[drain_page][drain_address] = 0;
    if (increment)
      expected_count[increment_page][increment_address] = expected_count[increment_page][increment_address] + 1;

    bk_valid = increment;
    bk_addr = increment_address;
    bk_page = increment_page;
    dr_valid = drain;
    dr_addr = drain_address;
    dr_page = drain_page;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      bank_cycle(1'b0, 10'd0, 1'b0, 1'b0, 10'd0, 1'b0);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    // a run cut short must not pass
    if (unknown_count == 0 && mismatch_count == 0 && sample_count < 4000) begin
      $display("mismatch: only %0d samples taken", sample_count);
      mismatch_count = mismatch_count + 1;
    end
    if (events_seen == 0) begin
      $display("mismatch: no event left the slice");
      mismatch_count = mismatch_count + 1;
    end

    if (unknown_count == 0 && mismatch_count == 0)
      $display("PASS slice_xcheck_tb: %0d samples known, clear_done at hclk cycle %0d, %0d events, %0d reads",
               sample_count, clear_cycle, events_seen, reads_checked);
    else
      $display("FAIL slice_xcheck_tb: %0d unknown and %0d wrong in %0d samples, %0d events, %0d reads",
               unknown_count, mismatch_count, sample_count, events_seen, reads_checked);
    $finish;
  endtask

  initial begin
    last_valid[0] = '0;
    last_valid[1] = '0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      read_pending[stage] = 1'b0;
      read_expected[stage] = 0;
    end
    for (int page = 0; page < 2; page++)
      for (int address = 0; address < BANK_WORDS; address++)
        expected_count[page][address] = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      cfg_shift[12 * channel +: 12] = 12'(100 * channel);

    // both resets asserted from power-up
    #1;
    hrst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    checking = 1'b1;

    // release just after the common edge at 210 ns, conversions already arriving
    #208.2;
    traffic = 1'b1;
    hrst_n = 1'b1;
    trst_n = 1'b1;
    released = 1'b1;

    // clear after reset
    fork
      wait (clear_seen);
      #(600 * 25.0 / 3 * 1ns);
    join_any
    disable fork;
    if (!clear_seen)
      report_mismatch("clear_done not set 600 hclk cycles after the release");

    // increments on both pages, repeat hits included
    for (int index = 0; index < INCREMENTS; index++)
      bank_cycle(1'b1, 10'(((index / 3) * 37) % BANK_WORDS), index[5], 1'b0, 10'd0, 1'b0);
    idle_cycles(6);

    // read and clear both pages, then page 0 again
    for (int page = 0; page < 2; page++)
      for (int address = 0; address < BANK_WORDS; address++)
        bank_cycle(1'b0, 10'd0, 1'b0, 1'b1, 10'(address), page[0]);
    idle_cycles(6);
    for (int address = 0; address < BANK_WORDS; address += 37)
      bank_cycle(1'b0, 10'd0, 1'b0, 1'b1, 10'(address), 1'b0);
    idle_cycles(8);
    traffic = 1'b0;
    finish_run();
  end

  initial begin
    #100us;
    $display("FAIL slice_xcheck_tb: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
