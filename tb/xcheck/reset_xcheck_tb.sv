`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CHANNELS = 32;
  localparam int PAGE_BEATS = 2048;
  localparam logic [9:0] CHANNEL31_ADDRESS = 10'h01f;
  localparam logic [9:0] ENABLE_ADDRESS = 10'h020;
  localparam logic [9:0] BANK_MAP0_ADDRESS = 10'h021;
  localparam logic [9:0] TIMEBASE_ADDRESS = 10'h023;
  localparam logic [9:0] STATUS_ADDRESS = 10'h024;
  localparam logic [9:0] OVERRUN_ADDRESS = 10'h025;
  localparam logic [9:0] ABORT_ADDRESS = 10'h026;

  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic oclk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [31:0] tdc_valid = '0;
  logic [383:0] tdc_time = '0;
  logic [255:0] tdc_dither;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_ready = 1'b1;
  logic ro_last;
  logic ro_line;
  logic mark_pixel = 1'b0;
  logic mark_line = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  string mode_name = "func";
  bit checking = 1'b0;
  bit released = 1'b0;
  bit traffic = 1'b0;
  bit finished = 1'b0;
  int unknown_count = 0;
  int mismatch_count = 0;
  int sample_count = 0;
  int reported = 0;
  int hclk_cycle = 0;
  int tclk_cycle = 0;
  int oclk_cycle = 0;
  int rclk_cycle = 0;
  int traffic_cycle = 0;
  int beat_in_page = 0;
  int beats_sent = 0;
  int pages_sent = 0;
  int ring_accesses = 0;
  bit expect_line = 1'b0;
  bit link_lost = 1'b0;

  tcspc_top dut (
    .hclk(hclk),
    .tclk(tclk),
    .oclk(oclk),
    .rclk(rclk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .ring_rst_n(ring_rst_n),
    .tdc_valid(tdc_valid),
    .tdc_time(tdc_time),
    .tdc_dither(tdc_dither),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_last(ro_last),
    .ro_line(ro_line),
    .mark_pixel(mark_pixel),
    .mark_line(mark_line),
    .ring_in(ring_in),
    .ring_out(ring_out),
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

  // asynchronous clocks
  initial begin
    #3.3;
    forever begin
      oclk = 1'b1;
      #5 oclk = 1'b0;
      #5;
    end
  end

  initial begin
    #7.1;
    forever begin
      rclk = 1'b1;
      #25 rclk = 1'b0;
      #25;
    end
  end

  // cycle counts since the release of rst_n
  always @(posedge hclk) if (released) hclk_cycle <= hclk_cycle + 1;
  always @(posedge tclk) if (released) tclk_cycle <= tclk_cycle + 1;
  always @(posedge oclk) if (released) oclk_cycle <= oclk_cycle + 1;
  always @(posedge rclk) if (released) rclk_cycle <= rclk_cycle + 1;

  function automatic string cycle_text(input string clock_name, input int cycle);
    if (!released)
      return "while rst_n is held";
    return $sformatf("%s cycle %0d after rst_n rose", clock_name, cycle);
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

  // output sampling in the middle of each cycle
  always @(negedge tclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(tdc_dither))
        report_unknown("tdc_dither", "tclk", tclk_cycle);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!rst_n && tdc_dither[8 * channel +: 8] !== 8'(channel % 8 + 1))
          report_mismatch($sformatf("channel %0d dither %02h in reset", channel, tdc_dither[8 * channel +: 8]));
        if (rst_n && tdc_dither[8 * channel +: 8] === 8'h00)
          report_mismatch($sformatf("channel %0d dither 00", channel));
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(scan_out))
        report_unknown("scan_out", "hclk", hclk_cycle);
    end
  end

  always @(negedge oclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(ro_valid))
        report_unknown("ro_valid", "oclk", oclk_cycle);
      if ($isunknown(ro_last))
        report_unknown("ro_last", "oclk", oclk_cycle);
      if ($isunknown(ro_line))
        report_unknown("ro_line", "oclk", oclk_cycle);
      if (ro_valid === 1'b1 && $isunknown(ro_data))
        report_unknown("ro_data with ro_valid", "oclk", oclk_cycle);
      if ((!rst_n || (!link_rst_n && !test_mode)) && ro_valid !== 1'b0)
        report_mismatch("ro_valid is not 0 while its reset is held");
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      sample_count = sample_count + 1;
      if ($isunknown(ring_out))
        report_unknown("ring_out", "rclk", rclk_cycle);
      if ((!rst_n || (!ring_rst_n && !test_mode)) && ring_out !== 1'b0)
        report_mismatch("ring_out is not 0 while its reset is held");
    end
  end

  // beats of the stream
  always @(posedge oclk) begin
    if (ro_valid === 1'b1 && ro_ready === 1'b1 && link_lost)
      report_mismatch("beat sent after the link reset before the next page closed");
    if (ro_valid === 1'b1 && ro_ready === 1'b1 && !link_lost) begin
      beats_sent = beats_sent + 1;
      if (beat_in_page < PAGE_BEATS - 1 && (ro_last !== 1'b0 || ro_line !== 1'b0))
        report_mismatch($sformatf("ro_last or ro_line set on beat %0d", beat_in_page));
      if (beat_in_page == PAGE_BEATS - 1) begin
        if (ro_last !== 1'b1)
          report_mismatch("ro_last not set on beat 2047");
        if (ro_line !== expect_line)
          report_mismatch($sformatf("ro_line %b on the last beat, %b expected", ro_line, expect_line));
        pages_sent = pages_sent + 1;
        beat_in_page = 0;
      end else begin
        beat_in_page = beat_in_page + 1;
      end
    end
  end

  // ready held low one cycle in sixteen
  always @(negedge oclk) begin
    ro_ready <= (oclk_cycle % 16) != 7;
  end

  // conversions on every channel, spread over the period
  always @(negedge tclk) begin
    if (traffic) begin
      traffic_cycle = traffic_cycle + 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        tdc_valid[channel] = ((traffic_cycle + channel) % 5) == 0;
        tdc_time[12 * channel +: 12] = 12'(256 + (53 * channel + 29 * traffic_cycle) % 3700);
      end
    end else begin
      tdc_valid = '0;
    end
  end

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                             input bit check_data, input logic [31:0] expected);
    logic [47:0] frame;
    logic [47:0] response;
    int waited;

    frame = {1'b1, 3'd0, write, 1'b0, address, data};
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      @(negedge rclk);
      ring_in = frame[bit_index];
    end
    @(negedge rclk);
    ring_in = 1'b0;

    waited = 0;
    while (ring_out !== 1'b1 && waited < 12) begin
      @(negedge rclk);
      waited = waited + 1;
    end
    if (ring_out !== 1'b1) begin
      report_mismatch($sformatf("no ring response to address %03h", address));
      return;
    end
    response[47] = 1'b1;
    for (int bit_index = 46; bit_index >= 0; bit_index--) begin
      @(negedge rclk);
      response[bit_index] = ring_out;
    end
    ring_accesses = ring_accesses + 1;

    if ($isunknown(response))
      report_mismatch($sformatf("ring response %012h to address %03h has unknown bits", response, address));
    else if (response[42] !== 1'b1 || response[43] !== write || response[41:32] !== address)
      report_mismatch($sformatf("ring response %012h does not answer address %03h", response, address));
    else if (check_data && response[31:0] !== expected)
      report_mismatch($sformatf("address %03h read %08h, %08h expected", address, response[31:0], expected));

    repeat (17) @(negedge rclk);
  endtask

  // starts a read and asserts ring_rst_n after its first 20 bits
  task automatic ring_reset_in_frame(input logic [9:0] address);
    logic [47:0] frame;

    frame = {1'b1, 3'd0, 1'b0, 1'b0, address, 32'h0};
    for (int bit_index = 47; bit_index >= 28; bit_index--) begin
      @(negedge rclk);
      ring_in = frame[bit_index];
    end
    @(negedge rclk);
    ring_in = 1'b0;
    #1;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge rclk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge rclk);
    repeat (17) @(negedge rclk);
  endtask

  task automatic pixel_marker(input bit with_line);
    @(negedge hclk);
    mark_pixel = 1'b1;
    mark_line = with_line;
    repeat (4) @(negedge hclk);
    mark_pixel = 1'b0;
    mark_line = 1'b0;
    repeat (4) @(negedge hclk);
  endtask

  task automatic wait_beats(input int count, input int limit_ns);
    int target;

    target = beats_sent + count;
    fork
      wait (beats_sent >= target);
      #(limit_ns * 1ns);
    join_any
    disable fork;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    // a run cut short must not pass
    if (unknown_count == 0 && mismatch_count == 0 && sample_count < 10000) begin
      $display("mismatch: only %0d samples taken", sample_count);
      mismatch_count = mismatch_count + 1;
    end

    if (unknown_count == 0 && mismatch_count == 0)
      $display("PASS reset_xcheck_tb %s: %0d samples known, %0d beats, %0d pages, %0d ring accesses",
               mode_name, sample_count, beats_sent, pages_sent, ring_accesses);
    else
      $display("FAIL reset_xcheck_tb %s: %0d unknown and %0d wrong in %0d samples, %0d beats, %0d pages",
               mode_name, unknown_count, mismatch_count, sample_count, beats_sent, pages_sent);
    $finish;
  endtask

  initial begin
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      mode_name = "test_mode";
    end

    // every reset asserted from power-up
    #1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    checking = 1'b1;

    // release away from every clock edge, 4 rclk cycles later
    #211.7;
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    // channels on, then the clear must have finished
    repeat (6) @(posedge rclk);
    ring_access(1'b1, ENABLE_ADDRESS, 32'hffff_ffff, 1'b1, 32'hffff_ffff);
    wait (hclk_cycle >= 600);
    @(negedge rclk);
    ring_access(1'b0, STATUS_ADDRESS, 32'h0, !test_mode, 32'h0000_0003);

    // page 0 with a line marker, reset values read meanwhile
    traffic = 1'b1;
    fork
      begin
        ring_access(1'b0, TIMEBASE_ADDRESS, 32'h0, 1'b1, 32'h0831_0fa0);
        ring_access(1'b0, BANK_MAP0_ADDRESS, 32'h0, 1'b1, 32'he4e4_e4e4);
        ring_access(1'b0, CHANNEL31_ADDRESS, 32'h0, 1'b1, 32'h7f00_0000);
      end
      begin
        repeat (200) @(negedge hclk);
        expect_line = 1'b1;
        pixel_marker(1'b1);
        wait_beats(PAGE_BEATS, 30000);
      end
    join
    if (pages_sent != 1)
      report_mismatch($sformatf("page 0 not sent whole, %0d beats", beats_sent));
    expect_line = 1'b0;

    if (test_mode) begin
      traffic = 1'b0;
      repeat (50) @(negedge hclk);
      finish_run();
    end

    // link reset in the middle of page 1
    pixel_marker(1'b0);
    wait_beats(600, 10000);
    @(negedge oclk);
    #1;
    link_rst_n = 1'b0;
    link_lost = 1'b1;
    repeat (5) @(negedge oclk);
    link_rst_n = 1'b1;

    // ring reset in the middle of a frame
    ring_reset_in_frame(OVERRUN_ADDRESS);
    ring_access(1'b0, ABORT_ADDRESS, 32'h0, 1'b1, 32'h0000_0001);

    // the stream starts again with the next page
    @(negedge hclk);
    beat_in_page = 0;
    link_lost = 1'b0;
    pixel_marker(1'b0);
    wait_beats(256, 25000);
    if (beats_sent < PAGE_BEATS + 600 + 256)
      report_mismatch($sformatf("the stream did not start again after the link reset, %0d beats", beats_sent));
    finish_run();
  end

  initial begin
    #200us;
    $display("FAIL reset_xcheck_tb %s: time-out at %0.3f ns", mode_name, $realtime);
    $finish;
  end

endmodule
