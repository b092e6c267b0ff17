module tcspc_tb #(
  // The bench may neither read nor override a parameter of the design, so it is given the
  // queue depth that tcspc_top is built with.
  parameter int QUEUE_DEPTH = 6
);

  import tcspc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BIN_ROTATE = 0;
  localparam int BIN_RANDOM = 1;
  localparam int BIN_FIXED = 2;
  localparam int BIN_BANK0 = 3;
  localparam int BIN_RAW = 4;

  localparam int DIRECT_CORRECTED = 0;
  localparam int DIRECT_REDUCED = 1;
  localparam int DIRECT_BIN = 2;

  localparam int QUIET_CYCLES = 40;
  localparam int BUSY_CYCLES = 300;

  logic hclk;
  logic tclk;
  logic oclk;
  logic rclk;
  logic rst_n;
  logic link_rst_n;
  logic ring_rst_n;
  logic [31:0] tdc_valid;
  logic [383:0] tdc_time;
  logic [255:0] tdc_dither;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_ready;
  logic ro_last;
  logic ro_line;
  logic mark_pixel;
  logic mark_line;
  logic ring_in;
  logic ring_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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

  tdc_model u_tdc (
    .tclk(tclk),
    .rst_n(rst_n),
    .tdc_dither(tdc_dither),
    .code_in_use(code_in_use)
  );

  ring_controller u_ring (
    .rclk(rclk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  stream_sink u_sink (
    .oclk(oclk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_line(ro_line),
    .ro_ready(ro_ready)
  );

  histogram_scoreboard u_score ();

  string test_name;
  int seed;
  int unsigned random_state;

  // configuration model
  config_t active_config;
  config_t written_config;
  bit write_in_flight;
  bit cfg_error;
  int expected_overrun;
  int expected_abort;
  int drop_expected [CHANNELS];
  longint release_ps;
  longint accept_after_ps;

  // traffic
  bit traffic_on;
  longint traffic_from_ps;
  int traffic_slots_left;
  logic [31:0] rotation_mask;
  int rate_numerator;
  int rate_denominator;
  int bin_mode;
  logic [31:0] hammer_mask;
  int hammer_bin [CHANNELS];
  int fixed_bin [CHANNELS];
  int next_bin [CHANNELS];
  int rotation_pointer;
  int rate_accumulator;
  int latency_cycles;
  longint conversions_sent;

  // directed conversions: per channel, the slot to send in and a corrected time, reduced time or bin
  bit directed_on;
  int directed_kind;
  int directed_clock;
  int directed_slot [CHANNELS][$];
  int directed_value [CHANNELS][$];
  int directed_bins [CHANNELS][$];
  int directed_counts [PAGE_BINS];

  bit drops_read;
  bit drops_allowed;
  int drop_cleared [CHANNELS];
  bit marker_loop;
  bit marker_loop_running;

  initial begin
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tdc_valid = '0;
    tdc_time = '0;
    mark_pixel = 1'b0;
    mark_line = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    active_config = reset_config();
    written_config = active_config;
    write_in_flight = 1'b0;
    cfg_error = 1'b0;
    expected_overrun = 0;
    expected_abort = 0;
    release_ps = 0;
    accept_after_ps = 0;
    traffic_on = 1'b0;
    traffic_from_ps = 0;
    traffic_slots_left = -1;
    rotation_mask = '1;
    rate_numerator = 0;
    rate_denominator = 1;
    bin_mode = BIN_ROTATE;
    hammer_mask = '0;
    rotation_pointer = 0;
    rate_accumulator = 0;
    latency_cycles = QUIET_CYCLES;
    conversions_sent = 0;
    drops_read = 1'b0;
    drops_allowed = 1'b0;
    marker_loop = 1'b0;
    marker_loop_running = 1'b0;
    directed_on = 1'b0;
    directed_kind = DIRECT_BIN;
    directed_clock = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      drop_expected[c] = 0;
      drop_cleared[c] = 0;
      hammer_bin[c] = 0;
      fixed_bin[c] = 0;
      next_bin[c] = 0;
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    $display("test %s, seed %0d", test_name, seed);

    fork
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "one_bank": test_one_bank();
      "drain": test_drain();
      "resets": test_resets();
      "link": test_link();
      "ring": test_ring();
      "markers": test_markers();
      "config": test_config();
      "saturate": test_saturate();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // twice the simulated time of each run
  task automatic watchdog();
    real limit_us;
    case (test_name)
      "markers": limit_us = 1600.0;
      "saturate": limit_us = 2400.0;
      "ring": limit_us = 1500.0;
      "config": limit_us = 1500.0;
      "one_bank": limit_us = 1700.0;
      "random": limit_us = 1200.0;
      "resets": limit_us = 1100.0;
      "workload": limit_us = 2300.0;
      default: limit_us = 900.0;
    endcase
    #(limit_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_test();
    longint dropped;
    wait_pages(60.0);
    traffic_on = 1'b0;
    if (!drops_read) begin
      read_drop_counts(dropped);
      $display("%0d conversions dropped", dropped);
      if (dropped != 0 && !drops_allowed) begin
        fail($sformatf("%0d conversions dropped under traffic spread over channels and bins", dropped));
      end
    end
    u_score.check_all();
    $display("%0d conversions sent, %0d pages received, %0d errors", conversions_sent, u_sink.pages_done, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // traffic

  initial begin
    forever begin
      @(posedge tclk);
      #(1.0);
      drive_slot();
    end
  end

  // conversions driven now are sampled at the next tclk edge
  task automatic drive_slot();
    longint sample_ps;
    logic [31:0] valid;
    logic [383:0] times;
    int fired [$];
    int chosen [$];
    int channel;
    int dither;
    int time_code;
    sample_ps = now_ps() + 11500;
    valid = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      times[12*c +: 12] = 12'(random_next(random_state));
    end
    if (directed_on) begin
      plan_directed(fired, chosen);
    end else if (traffic_on && sample_ps >= traffic_from_ps && traffic_slots_left != 0) begin
      plan_slot(fired);
      if (traffic_slots_left > 0) begin
        traffic_slots_left--;
      end
    end
    foreach (fired[k]) begin
      channel = fired[k];
      dither = int'(code_in_use[8*channel +: 8]);
      time_code = directed_on ? chosen[k] : choose_time(channel, dither);
      valid[channel] = 1'b1;
      times[12*channel +: 12] = 12'(time_code);
      record(sample_ps, channel, time_code, dither);
    end
    tdc_valid = valid;
    tdc_time = times;
  endtask

  task automatic plan_slot(ref int fired [$]);
    int members [$];
    int count;
    for (int c = 0; c < CHANNELS; c++) begin
      if (hammer_mask[c]) begin
        fired.push_back(c);
      end else if (rotation_mask[c]) begin
        members.push_back(c);
      end
    end
    if (members.size() == 0) begin
      return;
    end
    rate_accumulator += rate_numerator;
    count = rate_accumulator / rate_denominator;
    rate_accumulator -= count * rate_denominator;
    if (count > members.size()) begin
      count = members.size();
    end
    for (int k = 0; k < count; k++) begin
      fired.push_back(members[(rotation_pointer + k) % members.size()]);
    end
    rotation_pointer = (rotation_pointer + count) % members.size();
  endtask

  // heads whose slot has come; a corrected time that this dither code cannot give waits for another code
  // A late head delays the rest of its channel by as much. Otherwise the waiting conversions would
  // follow in consecutive slots and could overflow the queue while its bank is busy.
  function automatic void plan_directed(ref int fired [$], ref int chosen [$]);
    for (int c = 0; c < CHANNELS; c++) begin
      int time_code;
      int late;
      if (directed_slot[c].size() == 0 || directed_slot[c][0] > directed_clock) begin
        continue;
      end
      time_code = directed_time(c, directed_value[c][0], int'(code_in_use[8*c +: 8]));
      if (time_code < 0) begin
        continue;
      end
      fired.push_back(c);
      chosen.push_back(time_code);
      late = directed_clock - directed_slot[c][0];
      void'(directed_slot[c].pop_front());
      void'(directed_value[c].pop_front());
      foreach (directed_slot[c][k]) begin
        directed_slot[c][k] += late;
      end
    end
    directed_clock++;
  endfunction

  function automatic int directed_time(int channel, int value, int dither);
    int shift;
    int period;
    int corrected [$];
    shift = int'(active_config.shift[channel]);
    period = int'(active_config.period);
    case (directed_kind)
      DIRECT_BIN: return time_in_bin(channel, value, dither);
      DIRECT_REDUCED: corrected = {value, value - period, value + period};
      default: corrected = {value};
    endcase
    foreach (corrected[k]) begin
      int time_code;
      time_code = corrected[k] + dither - shift;
      if (time_code >= 0 && time_code <= 4095) begin
        return time_code;
      end
    end
    return -1;
  endfunction

  function automatic int choose_time(int channel, int dither);
    int bin;
    if (hammer_mask[channel]) begin
      bin = hammer_bin[channel];
    end else begin
      case (bin_mode)
        BIN_RAW: return random_below(random_state, 4096);
        BIN_RANDOM: bin = random_below(random_state, BINS);
        BIN_FIXED: bin = fixed_bin[channel];
        BIN_BANK0: begin
          bin = 4 * next_bin[channel] + (4 - int'(active_config.bank_map[channel])) % 4;
          next_bin[channel] = (next_bin[channel] + 1) % 32;
        end
        default: begin
          bin = next_bin[channel];
          next_bin[channel] = (next_bin[channel] + 1) % BINS;
        end
      endcase
    end
    return time_in_bin(channel, bin, dither);
  endfunction

  function automatic int time_in_bin(int channel, int bin, int dither);
    int period;
    int scale;
    int shift;
    int start;
    int stop;
    int micro_time;
    int time_code;
    period = int'(active_config.period);
    scale = int'(active_config.scale);
    shift = int'(active_config.shift[channel]);
    start = bin_start(bin, period, scale);
    stop = (bin == BINS - 1) ? period : bin_start(bin + 1, period, scale);
    if (stop > start) begin
      micro_time = start + random_below(random_state, stop - start);
    end else begin
      micro_time = (start < period) ? start : period - 1;
    end
    time_code = time_for(micro_time, dither, shift, period);
    if (time_code < 0 || time_code > 4095) begin
      time_code = time_code & 4095;
    end else if (shift < period && stop > start && reference_bin(time_code, dither, shift, period, scale) != bin) begin
      fail($sformatf("bench: time %0d for bin %0d of channel %0d lands in bin %0d", time_code, bin, channel, reference_bin(time_code, dither, shift, period, scale)));
    end
    return time_code;
  endfunction

  // bins a conversion may land in
  function automatic void record(longint sample_ps, int channel, int time_code, int dither);
    int first;
    int second;
    if (!rst_n) begin
      return;
    end
    conversions_sent++;
    first = counted_bin(active_config, channel, time_code, dither);
    if (directed_on) begin
      directed_bins[channel].push_back(first);
      if (first >= 0) begin
        directed_counts[channel * BINS + first]++;
      end
    end
    second = write_in_flight ? counted_bin(written_config, channel, time_code, dither) : first;
    if (sample_ps < accept_after_ps) begin
      if (first == second) begin
        second = -1;
      end else if (first >= 0 && second >= 0) begin
        fail("bench: a configuration write overlaps the clear after reset");
      end
    end
    u_score.add_conversion(sample_ps, int'(latency_cycles * HCLK_NS * 1000.0), channel, first, second);
  endfunction

  task automatic set_traffic(logic [31:0] channels, int numerator, int denominator, int mode);
    rotation_mask = channels;
    rate_numerator = numerator;
    rate_denominator = denominator;
    bin_mode = mode;
    rate_accumulator = 0;
    rotation_pointer = 0;
  endtask

  // pages

  initial begin
    forever begin
      @(u_sink.page_done);
      void'(u_score.receive_page(u_sink.done_counts, u_sink.done_line, longint'(u_sink.done_first_valid_ns * 1000.0)));
      if (u_sink.done_ready_held && u_sink.done_cycles != PAGE_BEATS) begin
        fail($sformatf("a page took %0d oclk cycles with ro_ready held high", u_sink.done_cycles));
      end
    end
  end

  // aborted page
  always @(negedge link_rst_n) begin
    if (rst_n && u_sink.armed && u_sink.page_open) begin
      void'(u_score.abort_page(longint'(u_sink.first_valid_ns * 1000.0)));
      expected_abort++;
    end
  end

  task automatic wait_pages(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (u_score.pages_waiting() > 0) begin
      #(100.0);
      if ($realtime > limit) begin
        fail($sformatf("%0d closed pages not received within %0.1f us", u_score.pages_waiting(), timeout_us));
        break;
      end
    end
  endtask

  task automatic wait_beat(int beat);
    realtime limit;
    limit = $realtime + 60000.0;
    while (u_sink.beat < beat) begin
      @(posedge oclk);
      if ($realtime > limit) begin
        fail($sformatf("beat %0d of the page did not arrive", beat));
        break;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_us(real duration);
    #(duration * 1000.0);
  endtask

  task automatic wait_until_ps(longint moment);
    while (now_ps() < moment) begin
      @(posedge hclk);
    end
  endtask

  // markers rise 3 ns after an hclk edge; a negative offset raises the line marker first
  task automatic raise_markers(input bit pixel, input bit line, input int line_offset, output longint pixel_ps);
    longint rise_ps;
    rise_ps = 0;
    @(posedge hclk);
    #(3.0);
    fork
      begin
        if (pixel) begin
          if (line_offset < 0) begin
            repeat (-line_offset) @(posedge hclk);
            #(3.0);
          end
          mark_pixel = 1'b1;
          rise_ps = now_ps();
          repeat (4) @(posedge hclk);
          #(3.0);
          mark_pixel = 1'b0;
        end
      end
      begin
        if (line) begin
          if (line_offset > 0) begin
            repeat (line_offset) @(posedge hclk);
            #(3.0);
          end
          mark_line = 1'b1;
          repeat (4) @(posedge hclk);
          #(3.0);
          mark_line = 1'b0;
        end
      end
    join
    repeat (4) @(posedge hclk);
    pixel_ps = rise_ps;
  endtask

  task automatic pixel(input int line_expected, output int page);
    longint moment;
    raise_markers(1'b1, 1'b0, 0, moment);
    page = u_score.close_page(moment, line_expected);
  endtask

  task automatic pixel_and_line(input int line_offset, input int line_expected, output int page);
    longint moment;
    raise_markers(1'b1, 1'b1, line_offset, moment);
    page = u_score.close_page(moment, line_expected);
  endtask

  // The forked marker loop outlives its task, so its variables are held here: locals of the
  // task keep Verilator from inlining the bench, whose process then compiles for 25 minutes.
  int marker_page;
  int marker_spacing;

  task automatic background_markers(int spacing_cycles);
    marker_spacing = spacing_cycles;
    marker_loop = 1'b1;
    marker_loop_running = 1'b1;
    fork
      begin
        while (marker_loop) begin
          pixel(0, marker_page);
          for (int k = 0; k < marker_spacing && marker_loop; k++) begin
            @(posedge hclk);
          end
        end
        marker_loop_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_background_markers();
    marker_loop = 1'b0;
    while (marker_loop_running) begin
      @(posedge hclk);
    end
  endtask

  // resets

  task automatic assert_reset();
    rst_n = 1'b0;
    u_score.end_epoch(now_ps());
  endtask

  // release at an hclk phase of the frame
  task automatic release_reset(int phase);
    @(u_clocks.frame_start);
    repeat (phase) @(posedge hclk);
    #(2.0);
    rst_n = 1'b1;
    release_ps = now_ps();
    accept_after_ps = release_ps + longint'(600.0 * HCLK_NS * 1000.0);
    active_config = reset_config();
    written_config = active_config;
    write_in_flight = 1'b0;
    cfg_error = 1'b0;
    expected_overrun = 0;
    expected_abort = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      drop_expected[c] = 0;
    end
    u_score.start_epoch(release_ps);
  endtask

  // power-up reset through the test bypass
  // A flop whose asynchronous reset is low from time 0 sees no falling edge in simulation, and a
  // register behind a closed clock gate then keeps its start value. In test mode every internal
  // reset follows rst_n, so rst_n falls at 1 ns, before the first clock edge, and every reset net
  // falls with it. Test mode ends while rst_n holds the synchronizers in reset.
  initial begin
    test_mode = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0);
    test_mode = 1'b0;
  end

  task automatic power_up(int phase);
    #(1000.0);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(150.0);
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100.0);
    release_reset(phase);
  endtask

  task automatic start_run(int phase, logic [31:0] enables);
    power_up(phase);
    write_register(REG_ENABLE, enables);
    check_registers('{REG_ENABLE, REG_TIMEBASE, REG_BANK_MAP0, REG_CHANNEL + 0}, 1'b0);
  endtask

  task automatic link_reset(int hold_cycles);
    @(posedge oclk);
    #(1.0);
    link_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge oclk);
    #(1.0);
    link_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int hold_cycles);
    @(posedge rclk);
    #(2.0);
    ring_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge rclk);
    #(2.0);
    ring_rst_n = 1'b1;
  endtask

  // registers

  function automatic logic [31:0] map_word(config_t setting, int first);
    logic [31:0] value;
    for (int c = 0; c < 16; c++) begin
      value[2*c +: 2] = setting.bank_map[first + c];
    end
    return value;
  endfunction

  function automatic logic [31:0] register_value(int address);
    if (address < CHANNELS) begin
      return channel_word(active_config, address);
    end
    if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + CHANNELS) begin
      return 32'(drop_expected[address - REG_DROP_COUNT]);
    end
    case (address)
      REG_ENABLE: return active_config.enable;
      REG_BANK_MAP0: return map_word(active_config, 0);
      REG_BANK_MAP1: return map_word(active_config, 16);
      REG_TIMEBASE: return {active_config.scale, 4'd0, active_config.period};
      REG_STATUS: return {27'd0, 1'(u_score.pages_waiting() > 0), 1'(u_score.pages_closed() % 2), cfg_error, 1'b1, 1'b1};
      REG_OVERRUN: return 32'(expected_overrun);
      REG_ABORT: return 32'(expected_abort);
      default: return 32'd0;
    endcase
  endfunction

  // configuration after a write; a shift not below the period is refused
  function automatic config_t apply_write(config_t setting, int address, logic [31:0] data, output bit rejected);
    config_t updated;
    updated = setting;
    rejected = 1'b0;
    if (address < CHANNELS) begin
      if (data[11:0] >= setting.period) begin
        rejected = 1'b1;
      end else begin
        updated.shift[address] = data[11:0];
        updated.window_low[address] = data[22:16];
        updated.window_high[address] = data[30:24];
      end
    end else begin
      case (address)
        REG_ENABLE: updated.enable = data;
        REG_BANK_MAP0: for (int c = 0; c < 16; c++) updated.bank_map[c] = data[2*c +: 2];
        REG_BANK_MAP1: for (int c = 16; c < CHANNELS; c++) updated.bank_map[c] = data[2*(c-16) +: 2];
        REG_TIMEBASE: begin
          updated.period = data[11:0];
          updated.scale = data[31:16];
        end
        default: ;
      endcase
    end
    return updated;
  endfunction

  // a cleared drop counter keeps its last count in the total that the scoreboard allows for, so a
  // counter is cleared only while no conversion can be dropped and after it has been read
  function automatic void apply_effects(int address, logic [31:0] data, bit rejected);
    if (rejected) begin
      cfg_error = 1'b1;
    end
    if (address == REG_STATUS && data[STATUS_CFG_ERROR]) begin
      cfg_error = 1'b0;
    end
    if (address == REG_OVERRUN) begin
      expected_overrun = 0;
    end
    if (address == REG_ABORT) begin
      expected_abort = 0;
    end
    if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + CHANNELS) begin
      drop_cleared[address - REG_DROP_COUNT] += drop_expected[address - REG_DROP_COUNT];
      drop_expected[address - REG_DROP_COUNT] = 0;
    end
  endfunction

  function automatic void check_write_reply(int address, logic [31:0] data, logic [31:0] reply);
    if (address != REG_STATUS && reply !== data && reply !== register_value(address)) begin
      fail($sformatf("write of %08h to register %03h answered with %08h", data, address, reply));
    end
  endfunction

  task automatic write_register(int address, logic [31:0] data);
    int id;
    logic [47:0] frame;
    bit lost;
    bit rejected;
    written_config = apply_write(active_config, address, data, rejected);
    write_in_flight = 1'b1;
    u_ring.send_frame(u_ring.request(1'b1, address, data), RING_REPLY, id);
    u_ring.wait_reply_start(id);
    active_config = written_config;
    write_in_flight = 1'b0;
    apply_effects(address, data, rejected);
    u_ring.wait_reply(id, frame, lost);
    if (lost) begin
      fail($sformatf("write of %08h to register %03h lost", data, address));
    end else begin
      check_write_reply(address, data, frame[31:0]);
    end
  endtask

  // writes back to back, with no conversion sent, so that none is binned under a mix of them
  task automatic write_registers(int addresses [$], logic [31:0] data [$]);
    config_t updated;
    bit rejected [$];
    logic [31:0] replies [$];
    bit lost;
    if (traffic_on || directed_on) begin
      fail("bench: registers written back to back during traffic");
    end
    updated = active_config;
    foreach (addresses[k]) begin
      bit refused;
      updated = apply_write(updated, addresses[k], data[k], refused);
      rejected.push_back(refused);
    end
    u_ring.write_burst(addresses, data, replies, lost);
    active_config = updated;
    written_config = updated;
    foreach (addresses[k]) begin
      apply_effects(addresses[k], data[k], rejected[k]);
    end
    if (lost) begin
      fail($sformatf("a burst of %0d writes lost", addresses.size()));
      return;
    end
    foreach (addresses[k]) begin
      check_write_reply(addresses[k], data[k], replies[k]);
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    bit lost;
    u_ring.access(1'b0, address, 32'd0, value, lost);
    if (lost) begin
      fail($sformatf("read of register %03h lost", address));
    end
  endtask

  function automatic logic [31:0] register_mask(int address, bit settled);
    if (address == REG_STATUS) begin
      return settled ? 32'hffff_ffff : 32'hffff_ffe7;
    end
    return 32'hffff_ffff;
  endfunction

  // burst read and compare
  task automatic check_registers(int addresses [$], bit settled);
    logic [31:0] values [$];
    bit lost;
    u_ring.read_burst(addresses, values, lost);
    if (lost) begin
      fail("register reads lost");
      return;
    end
    foreach (addresses[k]) begin
      logic [31:0] mask;
      mask = register_mask(addresses[k], settled);
      if ((values[k] & mask) !== (register_value(addresses[k]) & mask)) begin
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addresses[k], values[k], register_value(addresses[k]), mask));
      end
    end
  endtask

  task automatic check_register(int address, bit settled);
    int addresses [$];
    addresses.push_back(address);
    check_registers(addresses, settled);
  endtask

  task automatic read_drop_counts(output longint total);
    int addresses [$];
    logic [31:0] values [$];
    bit lost;
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_DROP_COUNT + c);
    end
    u_ring.read_burst(addresses, values, lost);
    total = 0;
    if (lost) begin
      fail("DROP_COUNT reads lost");
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (values[c][31:16] !== 16'd0) begin
        fail($sformatf("DROP_COUNT of channel %0d has reserved bits set: %08h", c, values[c]));
      end
      drops_read = 1'b1;
      u_score.set_drops(c, drop_cleared[c] + int'(values[c][15:0]));
      drop_expected[c] = int'(values[c][15:0]);
      total += longint'(values[c][15:0]);
    end
  endtask

  task automatic check_every_bin(int page, logic [31:0] channels);
    int empty;
    empty = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BINS; b++) begin
        if (channels[c] && u_score.received_bin(page, c, b) == 0) begin
          empty++;
          if (empty <= 4) begin
            fail($sformatf("bin %0d of channel %0d never reached at period %0d", b, c, active_config.period));
          end
        end
      end
    end
  endtask

  // directed conversions

  // the page that fills next holds the directed conversions alone
  task automatic begin_directed(int kind);
    int page;
    if (traffic_on) begin
      fail("bench: directed conversions during traffic");
    end
    wait_cycles(100);
    wait_pages(40.0);
    pixel(0, page);
    wait_cycles(100);
    directed_kind = kind;
    directed_clock = 0;
    foreach (directed_counts[k]) begin
      directed_counts[k] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      directed_slot[c].delete();
      directed_value[c].delete();
      directed_bins[c].delete();
    end
    directed_on = 1'b1;
  endtask

  function automatic void queue_directed(int channel, int slot, int value);
    directed_slot[channel].push_back(slot);
    directed_value[channel].push_back(value);
  endfunction

  function automatic bit directed_pending();
    for (int c = 0; c < CHANNELS; c++) begin
      if (directed_slot[c].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic end_directed(output int page);
    while (directed_pending()) begin
      @(posedge tclk);
    end
    @(posedge tclk);
    #(2.0);
    directed_on = 1'b0;
    wait_cycles(300);
    pixel(0, page);
    wait_pages(40.0);
  endtask

  // bin b of channel c lies in the bank given
  function automatic int bank_bin(int channel, int bank, int group);
    return 4 * (group % 32) + (bank - int'(active_config.bank_map[channel]) + 4) % 4;
  endfunction

  task automatic check_directed_page(int page, string label);
    int wrong;
    longint sent;
    longint counted;
    if (!u_score.page_received(page)) begin
      fail($sformatf("%s: page not received", label));
      return;
    end
    wrong = 0;
    sent = 0;
    counted = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BINS; b++) begin
        int seen;
        seen = u_score.received_bin(page, c, b);
        sent += directed_counts[c * BINS + b];
        counted += seen;
        if (seen != directed_counts[c * BINS + b]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: channel %0d bin %0d reads %0d, expected %0d", label, c, b, seen, directed_counts[c * BINS + b]));
          end
        end
      end
    end
    $display("%s: %0d counted of %0d expected, %0d bins wrong", label, counted, sent, wrong);
  endtask

  function automatic logic [31:0] channel_setting(int shift, int low, int high);
    return {1'b0, 7'(high), 1'b0, 7'(low), 4'd0, 12'(shift)};
  endfunction

  function automatic logic [31:0] timebase(int period);
    return {16'((1 << 23) / period), 4'd0, 12'(period)};
  endfunction

  // tests

  // channels and bins in rotation at 4.8 conversions per tclk cycle and one marker, then random bins
  task automatic test_workload();
    int page;
    longint dropped;
    longint counted;
    int slots;
    real cycles;
    start_run(0, '1);
    wait_until_ps(accept_after_ps);
    set_traffic('1, 24, 5, BIN_ROTATE);
    for (int c = 0; c < CHANNELS; c++) begin
      next_bin[c] = 0;
    end
    slots = 13335;
    traffic_slots_left = slots;
    @(u_clocks.frame_start);
    #(0.5);
    traffic_on = 1'b1;
    $display("FIGURE traffic_start_ns %0d", longint'($realtime) + 12);
    while (traffic_slots_left != 0) begin
      @(posedge tclk);
    end
    #(12.5);
    traffic_on = 1'b0;
    traffic_slots_left = -1;
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    wait_cycles(100);
    pixel(0, page);
    read_drop_counts(dropped);
    wait_pages(60.0);
    check_register(REG_STATUS, 1'b1);
    counted = u_score.page_total(page);
    cycles = real'(slots) * 1.5;
    $display("FIGURE events_per_cycle %0.4f", real'(counted) / cycles);

    random_workload(dropped);
  endtask

  // random bins at 4.8 conversions per tclk cycle on shifted channels, a marker every 25 us
  task automatic random_workload(longint rotation_dropped);
    int addresses [$];
    logic [31:0] data [$];
    int pages [$];
    int page;
    longint moment;
    longint start_ps;
    longint sent_before;
    longint sent;
    longint counted;
    longint dropped;
    longint random_dropped;

    // period 3840, every third channel shifted
    addresses = {REG_ENABLE, REG_TIMEBASE};
    data = {32'hffff_ffff, timebase(3840)};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
      data.push_back(channel_setting((c % 3 == 0) ? 1 + random_below(random_state, 3839) : 0, 0, 127));
    end
    write_registers(addresses, data);
    check_registers(addresses, 1'b0);

    // An event can wait behind a full queue, each entry granted within a round of 32, so the
    // page bounds around a marker allow for that wait on top of the quiet latency.
    latency_cycles = QUIET_CYCLES + CHANNELS * QUEUE_DEPTH;
    set_traffic('1, 24, 5, BIN_RANDOM);
    sent_before = conversions_sent;
    traffic_slots_left = 40000;
    @(u_clocks.frame_start);
    #(0.5);
    start_ps = now_ps();
    traffic_on = 1'b1;

    for (int k = 1; k <= 20; k++) begin
      wait_until_ps(start_ps + longint'(k) * 25_000_000);
      raise_markers(1'b1, 1'b0, 0, moment);
      pages.push_back(u_score.close_page(moment, 0));
    end
    while (traffic_slots_left != 0) begin
      @(posedge tclk);
    end
    #(12.5);
    traffic_on = 1'b0;
    traffic_slots_left = -1;
    wait_cycles(100);
    pixel(0, page);
    pages.push_back(page);
    read_drop_counts(dropped);
    wait_pages(60.0);
    check_registers('{REG_STATUS, REG_OVERRUN}, 1'b1);

    // every conversion sent lies in its window, so it is counted or dropped
    sent = conversions_sent - sent_before;
    counted = 0;
    foreach (pages[k]) begin
      counted += u_score.page_total(pages[k]);
    end
    random_dropped = dropped - rotation_dropped;
    $display("random bins: %0d sent, %0d counted, %0d dropped in %0d pages", sent, counted, random_dropped, pages.size());
    if (counted + random_dropped != sent) begin
      fail($sformatf("random bins: %0d counted and %0d dropped of %0d sent", counted, random_dropped, sent));
    end
    if (dropped != 0) begin
      fail($sformatf("%0d dropped in rotation and %0d in random bins, spread over channels and bins", rotation_dropped, random_dropped));
    end
    $display("FIGURE random_events %0d", counted);
    $display("FIGURE random_dropped_events %0d", random_dropped);
    $display("FIGURE dropped_events %0d", dropped);
  endtask

  // every channel aimed at bank 0, a marker every 21 us, throughput over ten pages
  task automatic test_one_bank();
    int pages [$];
    longint marker_ps [$];
    int page;
    longint moment;
    longint counted;
    longint dropped;
    real cycles;
    real rate;
    start_run(1, '1);
    wait_until_ps(accept_after_ps);
    latency_cycles = BUSY_CYCLES;
    set_traffic('1, 24, 5, BIN_BANK0);
    traffic_on = 1'b1;
    wait_cycles(1500);
    for (int k = 0; k < 11; k++) begin
      raise_markers(1'b1, 1'b0, 0, moment);
      pages.push_back(u_score.close_page(moment, 0));
      marker_ps.push_back(moment);
      wait_cycles(2520 - 9);
    end
    traffic_on = 1'b0;
    wait_cycles(800);
    pixel(0, page);
    check_register(REG_OVERRUN, 1'b0);
    read_drop_counts(dropped);
    write_register(REG_DROP_COUNT + 5, 32'd0);
    check_registers('{REG_DROP_COUNT + 5, REG_DROP_COUNT + 6}, 1'b0);
    wait_pages(80.0);
    counted = 0;
    for (int k = 1; k < 11; k++) begin
      counted += u_score.page_total(pages[k]);
    end
    cycles = real'(marker_ps[10] - marker_ps[0]) / (HCLK_NS * 1000.0);
    rate = real'(counted) / cycles;
    $display("one bank: %0d events in %0.1f hclk cycles, %0d dropped", counted, cycles, dropped);
    $display("FIGURE one_bank_events_per_cycle %0.4f", rate);
    if (rate < 0.99) begin
      fail($sformatf("one bank took %0.4f events per cycle, not one per cycle", rate));
    end

    queue_depth();
  endtask

  // bursts that leave every queue holding each count from one to its depth, and one past it
  task automatic queue_depth();
    int page;
    int group [CHANNELS];
    int baseline [CHANNELS];
    int start;
    int dropped_total;
    int burst;
    int granted_limit;
    longint dropped;
    if (!drops_read) begin
      fail("bench: drop counts not read before the queue bursts");
    end
    $display("queue depth %0d", QUEUE_DEPTH);
    for (int c = 0; c < CHANNELS; c++) begin
      baseline[c] = drop_expected[c];
      group[c] = c;
    end
    begin_directed(DIRECT_BIN);

    // one below the depth per channel in consecutive tclk cycles
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
        queue_directed(c, k, bank_bin(c, 0, group[c]++));
      end
    end

    // three in consecutive tclk cycles per channel, alone on its bank
    // Two of them are one hclk cycle apart, so the second arrives as the first is granted.
    start = 200;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        queue_directed(c, start + 8 * c + k, bank_bin(c, c % 4, group[c]++));
      end
    end
    start += 8 * CHANNELS + 200;

    // each fill from three to the depth per channel, then one every 22 tclk cycles
    // That is 33 hclk cycles, one more than a round of 32 grants, so an event meets a grant of each
    // queue while it holds one below the fill, and again 32 arrivals later at two below. A queue
    // granted before its last event of the burst is one lower at those grants, so a lone event of
    // another channel first moves the round-robin start, a different one on each bank.
    for (int fill = 3; fill <= QUEUE_DEPTH; fill++) begin
      for (int bank = 0; bank < 4; bank++) begin
        queue_directed(8 * bank + 3, start - 100, bank_bin(8 * bank + 3, bank, group[8 * bank + 3]++));
        for (int c = 0; c < CHANNELS; c++) begin
          for (int k = 0; k < fill; k++) begin
            queue_directed(c, start + k, bank_bin(c, bank, group[c]++));
          end
          for (int n = 0; n < 36; n++) begin
            queue_directed(c, start + 29 + 22 * n, bank_bin(c, bank, group[c]++));
          end
        end
        start += 29 + 22 * 36 + 200;
      end
    end
    end_directed(page);
    check_directed_page(page, $sformatf("queues holding 1 to %0d at a grant", QUEUE_DEPTH));

    // one more than the depth per channel
    burst = QUEUE_DEPTH + 1;
    begin_directed(DIRECT_BIN);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < burst; k++) begin
        queue_directed(c, k, bank_bin(c, 0, c + k));
      end
    end
    end_directed(page);
    read_drop_counts(dropped);
    dropped_total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int extra;
      extra = drop_expected[c] - baseline[c];
      dropped_total += extra;
      if (extra < 0 || extra > 1) begin
        fail($sformatf("DROP_COUNT of channel %0d rose by %0d in a burst of %0d", c, extra, burst));
      end else if (extra == 1 && directed_bins[c].size() == burst) begin
        directed_counts[c * BINS + directed_bins[c][burst - 1]]--;
      end
    end
    check_directed_page(page, $sformatf("bursts of %0d", burst));

    // one grant per cycle, and the last event of a burst arrives 1.5 cycles per event after the
    // first, so only the few queues granted in between can take it; two more allow a cycle of
    // skew between slices
    granted_limit = (3 * QUEUE_DEPTH + 1) / 2 + 2;
    $display("bursts of %0d: %0d dropped", burst, dropped_total);
    if (dropped_total < CHANNELS - granted_limit) begin
      fail($sformatf("%0d of %0d last events dropped in a burst of %0d on one bank", dropped_total, CHANNELS, burst));
    end
  endtask

  // a page read out with ro_ready high, then every bin at the extreme periods
  task automatic test_drain();
    int page;
    int drain_cycles;
    drops_allowed = 1'b1;
    start_run(2, '1);
    wait_until_ps(accept_after_ps);
    set_traffic('1, 3, 2, BIN_RANDOM);
    traffic_on = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(40.0);
    drain_cycles = u_sink.done_cycles;
    $display("FIGURE page_drain_cycles %0d", drain_cycles);

    write_register(REG_TIMEBASE, timebase(4095));
    fill_every_bin();
    pixel(0, page);
    wait_pages(40.0);
    check_every_bin(page, '1);

    write_register(REG_TIMEBASE, timebase(3000));
    fill_every_bin();
    pixel(0, page);
    wait_pages(40.0);
    check_every_bin(page, '1);

    // random times, ro_ready throttled
    write_register(REG_CHANNEL + 2, channel_setting(2999, 0, 127));
    write_register(REG_CHANNEL + 13, channel_setting(1234, 0, 127));
    write_register(REG_CHANNEL + 27, channel_setting(77, 10, 117));
    set_traffic('1, 2, 1, BIN_RAW);
    traffic_on = 1'b1;
    wait_cycles(1500);
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 70;
    pixel(0, page);
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_cycles(100);
    wait_pages(80.0);
    u_sink.ready_mode = 0;
    pixel(0, page);
    wait_pages(40.0);
    check_register(REG_STATUS, 1'b1);
  endtask

  task automatic fill_every_bin();
    set_traffic('1, 3, 1, BIN_ROTATE);
    traffic_slots_left = 1400;
    traffic_on = 1'b1;
    while (traffic_slots_left != 0) begin
      @(posedge tclk);
    end
    traffic_on = 1'b0;
    traffic_slots_left = -1;
    wait_cycles(100);
  endtask

  // rst_n alone: markers held through it, released at each hclk phase, mid-traffic during a drain
  task automatic test_resets();
    int page;
    int addresses [$];
    logic [31:0] data [$];
    longint moment;
    mark_pixel = 1'b1;
    mark_line = 1'b1;
    set_traffic('1, 2, 1, BIN_ROTATE);
    traffic_on = 1'b1;
    fork
      start_run(0, '1);
      begin
        @(posedge rst_n);
        traffic_from_ps = accept_after_ps;
        wait_cycles(100);
        mark_pixel = 1'b0;
        mark_line = 1'b0;
      end
    join
    wait_until_ps(accept_after_ps + longint'(1000.0 * HCLK_NS * 1000.0));
    check_register(REG_STATUS, 1'b1);
    pixel(0, page);
    wait_pages(40.0);

    // nondefault registers
    write_register(REG_CHANNEL + 3, channel_setting(100, 5, 120));
    write_register(REG_BANK_MAP1, 32'h1b1b_1b1b);
    write_register(REG_TIMEBASE, timebase(3900));

    // every field of every CHANNEL word away from its reset value, and cfg_error set by a refused shift
    traffic_on = 1'b0;
    addresses = {REG_BANK_MAP0};
    data = {32'h0f0f_3c3c};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
      data.push_back(channel_setting(1 + 97 * c, 1 + c % 7, 100 + c % 27));
    end
    addresses.push_back(REG_CHANNEL + 7);
    data.push_back(channel_setting(3950, 0, 127));
    write_registers(addresses, data);
    traffic_on = 1'b1;

    wait_cycles(500);
    pixel(0, page);
    wait_beat(500);
    #(3.7);
    assert_reset();
    wait_cycles(40);
    release_reset(1);
    addresses = {};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
    end
    addresses = {addresses, REG_BANK_MAP0, REG_BANK_MAP1, REG_TIMEBASE, REG_ENABLE, REG_OVERRUN, REG_ABORT, REG_DROP_COUNT + 3, REG_STATUS};
    fork
      begin
        @(posedge hclk);
        #(1.0);
        mark_pixel = 1'b1;
        moment = now_ps();
        void'(u_score.close_page(moment, 0));
        repeat (4) @(posedge hclk);
        #(1.0);
        mark_pixel = 1'b0;
      end
      begin
        check_registers(addresses, 1'b0);
        write_register(REG_ENABLE, '1);
      end
    join
    wait_pages(40.0);
    wait_cycles(1000);
    pixel_and_line(0, 1, page);
    wait_pages(40.0);

    // release on the third phase
    wait_cycles(333);
    #(1.9);
    assert_reset();
    wait_cycles(20);
    release_reset(2);
    write_register(REG_ENABLE, '1);
    wait_until_ps(accept_after_ps + longint'(500.0 * HCLK_NS * 1000.0));
    check_register(REG_STATUS, 1'b1);
    pixel_and_line(2, 1, page);
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(60.0);
  endtask

  // link_rst_n alone at several points of a drain
  task automatic test_link();
    int page;
    logic [31:0] value;
    start_run(0, '1);
    set_traffic('1, 2, 1, BIN_ROTATE);
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps + longint'(500.0 * HCLK_NS * 1000.0));

    // early in the sweep
    pixel(0, page);
    wait_beat(8);
    link_reset(30);
    wait_us(25.0);

    // stalled by ro_ready
    pixel(0, page);
    u_sink.stall_at_beat = 600;
    wait_beat(600);
    wait_us(1.0);
    check_register(REG_STATUS, 1'b1);
    fork
      link_reset(200);
      begin
        wait_us(0.1);
        read_register(REG_ENABLE, value);
        if (value !== active_config.enable) begin
          fail($sformatf("ENABLE reads %08h during the link reset", value));
        end
      end
    join
    wait_us(5.0);

    // sweep finished, last beats still queued
    pixel(0, page);
    u_sink.stall_at_beat = PAGE_BEATS - 8;
    wait_beat(PAGE_BEATS - 8);
    wait_us(2.0);
    link_reset(30);
    wait_us(5.0);

    // right after the last beat
    pixel(0, page);
    @(u_sink.page_done);
    @(posedge oclk);
    #(1.0);
    link_rst_n = 1'b0;
    repeat (20) @(posedge oclk);
    #(1.0);
    link_rst_n = 1'b1;

    // idle link
    wait_us(2.0);
    link_reset(10);
    wait_us(1.0);

    if (expected_abort != 3) begin
      fail($sformatf("bench: %0d aborts arranged instead of 3", expected_abort));
    end
    check_register(REG_ABORT, 1'b0);
    write_register(REG_ABORT, 32'd1);
    check_register(REG_ABORT, 1'b0);

    // next pages whole, both page units
    pixel(0, page);
    wait_pages(40.0);
    pixel(0, page);
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(60.0);
    check_register(REG_STATUS, 1'b1);
  endtask

  // ring_rst_n alone at points of a frame; register rules; forwarding
  task automatic test_ring();
    int page;
    int addresses [$];
    logic [31:0] canary;
    power_up(1);
    check_reset_values();
    write_register(REG_ENABLE, 32'hffff_fdff);
    check_registers('{REG_ENABLE, REG_TIMEBASE, REG_BANK_MAP0, REG_CHANNEL + 0}, 1'b0);
    set_traffic('1, 2, 1, BIN_ROTATE);
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps);
    background_markers(3000);

    // register rules
    canary = channel_setting(123, 2, 125);
    write_register(REG_CHANNEL + 0, canary);
    write_register(REG_CHANNEL + 5, {1'b1, 7'd120, 1'b1, 7'd3, 4'hf, 12'd171});
    write_register(REG_TIMEBASE, {16'd2097, 4'hf, 12'd4000});
    write_register(REG_BANK_MAP1, 32'h6c93_e41b);
    write_register('h030, 32'hffff_ffff);
    write_register('h3ff, 32'hffff_ffff);
    write_register(REG_STATUS, 32'hffff_fffb);
    write_register(REG_OVERRUN, 32'hffff_ffff);
    write_register(REG_DROP_COUNT + 7, 32'h0000_0005);
    addresses = {REG_CHANNEL + 0, REG_CHANNEL + 5, REG_TIMEBASE, REG_BANK_MAP0, REG_BANK_MAP1, REG_ENABLE,
                 'h030, 'h3ff, 'h027, 'h060, REG_OVERRUN, REG_DROP_COUNT + 7, REG_STATUS};
    check_registers(addresses, 1'b0);

    // forwarded frames
    forward_check({1'b1, 3'd3, 1'b1, 1'b0, 10'(REG_BANK_MAP0), 32'h1234_5678});
    forward_check({1'b1, 3'd1, 1'b1, 1'b0, 10'(REG_ENABLE), 32'h0000_0000});
    forward_check({1'b1, 3'd0, 1'b1, 1'b1, 10'(REG_ENABLE), 32'h0000_ffff});
    forward_check({1'b1, 3'd2, 1'b0, 1'b1, 10'(REG_TIMEBASE), 32'h0000_0001});
    addresses = {REG_BANK_MAP0, REG_ENABLE, REG_TIMEBASE};
    check_registers(addresses, 1'b0);

    // cut in the request
    interrupted_write(-20, channel_setting(300, 1, 101));
    // cut before the response
    for (int k = 0; k <= 8; k++) begin
      interrupted_write(k, channel_setting(400 + 37 * k, k, 100 + k));
    end
    // cut in the response
    interrupted_write(100, channel_setting(999, 9, 99));
    // while idle
    ring_reset(3);
    addresses = {REG_CHANNEL + 0, REG_CHANNEL + 5, REG_CHANNEL + 9};
    check_registers(addresses, 1'b0);

    stop_background_markers();
    addresses = {};
    for (int c = 0; c < 16; c++) begin
      addresses.push_back(REG_CHANNEL + c);
    end
    addresses.push_back(REG_ENABLE);
    addresses.push_back(REG_BANK_MAP0);
    addresses.push_back(REG_BANK_MAP1);
    addresses.push_back(REG_TIMEBASE);
    check_registers(addresses, 1'b0);
    traffic_on = 1'b0;
    wait_pages(60.0);
    wait_cycles(100);
    pixel(0, page);
    wait_pages(40.0);
  endtask

  // every register after rst_n, before any write
  task automatic check_reset_values();
    int addresses [$];
    int id;
    logic [47:0] frame;
    bit lost;
    longint answered_ps;
    logic [31:0] allowed;

    // STATUS while the clear after reset still runs: clear_done must be 0, phase_ok may be set
    u_ring.send_frame(u_ring.request(1'b0, REG_STATUS, 32'd0), RING_REPLY, id);
    u_ring.wait_reply_start(id);
    answered_ps = now_ps();
    u_ring.wait_reply(id, frame, lost);
    allowed = (answered_ps < release_ps + longint'(512.0 * HCLK_NS * 1000.0)) ? 32'h0000_0001 : 32'h0000_0003;
    if (lost) begin
      fail("the first STATUS read after reset was lost");
    end else if ((frame[31:0] & ~allowed) !== 32'd0) begin
      fail($sformatf("STATUS reads %08h %0.1f us after reset", frame[31:0], real'(answered_ps - release_ps) / 1.0e6));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
    end
    addresses.push_back(REG_ENABLE);
    addresses.push_back(REG_BANK_MAP0);
    addresses.push_back(REG_BANK_MAP1);
    addresses.push_back(REG_TIMEBASE);
    addresses.push_back(REG_OVERRUN);
    addresses.push_back(REG_ABORT);
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_DROP_COUNT + c);
    end
    addresses.push_back(REG_STATUS);
    check_registers(addresses, 1'b0);
  endtask

  task automatic forward_check(logic [47:0] frame);
    bit lost;
    u_ring.forward(frame, lost);
    if (lost) begin
      fail($sformatf("frame %012h not forwarded", frame));
    end
  endtask

  // write CHANNEL 9 (a disabled channel) and reset the ring node at a point of the frame:
  // negative: that many bits into the request; 0 to 8: rclk edges after its last bit; 100: in the response
  task automatic interrupted_write(int point, logic [31:0] data);
    int id;
    int addresses [$];
    logic [31:0] values [$];
    logic [31:0] previous_word;
    logic [47:0] frame;
    bit lost;
    previous_word = channel_word(active_config, 9);
    if (point < 0) begin
      fork
        u_ring.send_frame(u_ring.request(1'b1, REG_CHANNEL + 9, data), RING_REPLY, id);
        begin
          while (!u_ring.sending || u_ring.ring_in !== 1'b1) begin
            @(posedge rclk);
          end
          repeat (-point) @(posedge rclk);
          ring_reset(3);
        end
      join
    end else begin
      u_ring.send_frame(u_ring.request(1'b1, REG_CHANNEL + 9, data), RING_REPLY, id);
      if (point >= 100) begin
        u_ring.wait_reply_start(id);
        repeat (10) @(posedge rclk);
      end else begin
        repeat (point) @(posedge rclk);
      end
      #(1.0);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge rclk);
      #(2.0);
      ring_rst_n = 1'b1;
    end
    u_ring.wait_reply(id, frame, lost);
    if (!lost) begin
      fail($sformatf("the response to a write cut at point %0d was not lost", point));
    end

    // first frame at the fifth rclk edge
    addresses = {REG_CHANNEL + 9, REG_CHANNEL + 0, REG_ENABLE};
    u_ring.read_burst(addresses, values, lost);
    if (lost) begin
      fail("reads after a ring reset lost");
      return;
    end
    if (point < 0 && values[0] !== previous_word) begin
      fail($sformatf("a write cut in its request changed CHANNEL 9 to %08h", values[0]));
    end else if (point >= 100 && values[0] !== (data & 32'h7f7f_0fff)) begin
      fail($sformatf("a write cut in its response left CHANNEL 9 at %08h", values[0]));
    end else if (values[0] !== previous_word && values[0] !== (data & 32'h7f7f_0fff)) begin
      fail($sformatf("a write cut at point %0d left CHANNEL 9 at %08h, neither %08h nor %08h", point, values[0], previous_word, data));
    end
    active_config.shift[9] = values[0][11:0];
    active_config.window_low[9] = values[0][22:16];
    active_config.window_high[9] = values[0][30:24];
    written_config = active_config;
    if (values[1] !== register_value(REG_CHANNEL + 0)) begin
      fail($sformatf("CHANNEL 0 reads %08h after a ring reset at point %0d", values[1], point));
    end
    if (values[2] !== register_value(REG_ENABLE)) begin
      fail($sformatf("ENABLE reads %08h after a ring reset at point %0d", values[2], point));
    end
  endtask

  // line pairing, overrun, and a marker right after a delayed swap
  task automatic test_markers();
    int page;
    int held;
    longint moment;
    start_run(2, '1);
    set_traffic('1, 3, 2, BIN_ROTATE);
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps);

    // line pairing by offset
    pixel_and_line(0, 1, page);
    wait_us(22.0);
    pixel_and_line(2, 1, page);
    wait_us(22.0);
    pixel_and_line(4, 1, page);
    wait_us(22.0);
    pixel_and_line(5, 0, page);
    wait_us(22.0);
    pixel(1, page);
    wait_us(22.0);
    pixel_and_line(-3, 1, page);
    // held marker takes a later line
    wait_us(3.0);
    pixel_and_line(3, 1, page);
    wait_pages(60.0);

    // overrun with a line
    u_sink.ready_mode = 2;
    pixel(0, page);
    wait_us(2.0);
    pixel(1, held);
    wait_us(1.0);
    raise_markers(1'b1, 1'b1, 0, moment);
    expected_overrun++;
    wait_us(1.0);
    raise_markers(1'b1, 1'b0, 0, moment);
    expected_overrun++;
    wait_us(1.0);
    u_sink.ready_mode = 0;
    wait_pages(80.0);
    check_register(REG_OVERRUN, 1'b0);
    write_register(REG_OVERRUN, 32'd0);
    check_register(REG_OVERRUN, 1'b1);

    delayed_swap_search();
    traffic_on = 1'b0;
    wait_pages(80.0);
    check_register(REG_OVERRUN, 1'b1);
  endtask

  // a pixel and line marker raised around the swap of a held marker; the overrun count tells on
  // which side it landed, and a search brings it to the cycles just after the swap
  task automatic delayed_swap_search();
    real early;
    real late;
    real offset;
    int trials;
    int held;
    int page;
    int overruns_before;
    bit saw_overrun;
    bit saw_held;
    logic [31:0] value;
    longint moment;
    int pages_before;
    early = 0.0;
    late = 1600.0;
    saw_overrun = 1'b0;
    saw_held = 1'b0;
    held = -1;
    pixel(0, page);
    for (trials = 0; trials < 11; trials++) begin
      if (trials < 8) begin
        offset = (early + late) / 2.0;
      end else begin
        offset = late + real'(trials - 8) * HCLK_NS;
      end
      // held marker without a line
      if (held >= 0) begin
        pages_before = u_sink.pages_done;
        while (u_sink.pages_done == pages_before) begin
          @(posedge oclk);
        end
      end
      u_sink.stall_at_beat = PAGE_BEATS - 96;
      wait_us(1.0);
      pixel(0, held);
      wait_beat(PAGE_BEATS - 96);
      wait_us(1.5);
      overruns_before = expected_overrun;
      @(posedge oclk);
      #(0.5);
      u_sink.stall_at_beat = -1;
      pages_before = u_sink.pages_done;
      #(offset);
      raise_markers(1'b1, 1'b1, 0, moment);
      while (u_sink.pages_done == pages_before) begin
        @(posedge oclk);
      end
      read_register(REG_OVERRUN, value);
      if (int'(value[15:0]) == overruns_before + 1) begin
        // overrun, line to the held marker
        expected_overrun++;
        u_score.set_line(held, 1);
        held = -1;
        early = offset;
        saw_overrun = 1'b1;
      end else if (int'(value[15:0]) == overruns_before) begin
        held = u_score.close_page(moment, 1);
        late = offset;
        saw_held = 1'b1;
      end else begin
        fail($sformatf("OVERRUN reads %0d, expected %0d or %0d", value[15:0], overruns_before, overruns_before + 1));
      end
      $display("delayed swap: marker %0.1f ns after ro_ready rose, %s", offset, (late == offset) ? "after the swap" : "overrun");
    end
    if (!saw_overrun || !saw_held) begin
      fail("the markers did not fall on both sides of the delayed swap");
    end
  endtask

  // bank map, period, scale, shifts, windows and enables written during traffic
  task automatic test_config();
    int page;
    int addresses [$];
    logic [31:0] data [$];
    start_run(0, '1);
    set_traffic('1, 2, 1, BIN_ROTATE);
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps + longint'(500.0 * HCLK_NS * 1000.0));

    write_register(REG_BANK_MAP0, 32'h1b1b_1b1b);
    write_register(REG_BANK_MAP1, 32'h4e4e_39c6);
    wait_cycles(300);
    pixel(0, page);
    write_register(REG_BANK_MAP0, 32'h0000_0000);
    write_register(REG_BANK_MAP1, 32'hffff_ffff);
    addresses = {REG_BANK_MAP0, REG_BANK_MAP1};
    check_registers(addresses, 1'b0);
    wait_pages(40.0);
    pixel(0, page);

    write_register(REG_TIMEBASE, timebase(3500));
    write_register(REG_CHANNEL + 0, channel_setting(3499, 0, 127));
    write_register(REG_CHANNEL + 1, channel_setting(1000, 20, 40));
    write_register(REG_CHANNEL + 2, channel_setting(0, 64, 64));
    write_register(REG_CHANNEL + 3, channel_setting(5, 100, 50));
    write_register(REG_CHANNEL + 4, channel_setting(17, 127, 127));
    write_register(REG_CHANNEL + 5, channel_setting(250, 0, 0));
    wait_pages(40.0);
    pixel(0, page);

    // shift at and above the period
    write_register(REG_CHANNEL + 8, channel_setting(3500, 0, 127));
    addresses = {REG_CHANNEL + 8, REG_STATUS};
    check_registers(addresses, 1'b0);
    write_register(REG_STATUS, 32'd0);
    check_register(REG_STATUS, 1'b0);
    write_register(REG_STATUS, 32'd4);
    check_register(REG_STATUS, 1'b0);
    write_register(REG_CHANNEL + 8, channel_setting(3700, 3, 120));
    check_registers(addresses, 1'b0);
    write_register(REG_STATUS, 32'd4);
    write_register(REG_CHANNEL + 8, channel_setting(3499, 3, 120));
    check_registers(addresses, 1'b0);

    // period below a shift
    write_register(REG_CHANNEL + 10, channel_setting(3400, 0, 127));
    write_register(REG_TIMEBASE, timebase(3000));
    check_register(REG_CHANNEL + 10, 1'b0);
    bin_mode = BIN_RAW;
    wait_pages(40.0);
    pixel(0, page);

    // enables
    write_register(REG_ENABLE, 32'hfff0_ffff);
    wait_cycles(1000);
    bin_mode = BIN_RANDOM;
    write_register(REG_ENABLE, 32'h0ff0_ffff);
    wait_cycles(500);
    write_register(REG_ENABLE, '1);
    write_register(REG_TIMEBASE, timebase(4000));
    wait_pages(40.0);
    pixel(0, page);

    // refused CHANNEL writes during traffic
    write_register(REG_CHANNEL + 12, channel_setting(1234, 9, 101));
    rejected_channel_write(12, channel_setting(4000, 30, 90));
    rejected_channel_write(12, channel_setting(4095, 0, 127));
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(60.0);
    check_register(REG_STATUS, 1'b1);

    // shifts checked against a period written just before
    addresses = {REG_TIMEBASE, REG_CHANNEL + 20, REG_TIMEBASE, REG_CHANNEL + 21};
    data = {timebase(3000), channel_setting(3500, 5, 100), timebase(4000), channel_setting(3500, 6, 110)};
    write_registers(addresses, data);
    addresses = {REG_CHANNEL + 20, REG_CHANNEL + 21, REG_TIMEBASE, REG_STATUS};
    check_registers(addresses, 1'b1);
    write_register(REG_STATUS, 32'd1 << STATUS_CFG_ERROR);
    check_register(REG_STATUS, 1'b1);

    timebase_reads();

    correction_edges();
    scale_clamp();
  endtask

  // a CHANNEL write whose shift is not below the period changes neither the shift nor the
  // windows, and sets cfg_error until a write of its bit clears it
  task automatic rejected_channel_write(int channel, logic [31:0] data);
    logic [31:0] previous;
    int addresses [$];
    logic [31:0] values [$];
    bit lost;
    previous = channel_word(active_config, channel);
    if (data[11:0] < active_config.period) begin
      fail("bench: a rejected write needs a shift at or above the period");
    end
    write_register(REG_CHANNEL + channel, data);

    // whole word and STATUS
    addresses = {REG_CHANNEL + channel, REG_STATUS};
    u_ring.read_burst(addresses, values, lost);
    if (lost) begin
      fail("reads after a rejected CHANNEL write lost");
      return;
    end
    if (values[0][11:0] !== previous[11:0]) begin
      fail($sformatf("rejected write of %08h to CHANNEL %0d changed the shift from %0d to %0d", data, channel, previous[11:0], values[0][11:0]));
    end
    if (values[0][31:12] !== previous[31:12]) begin
      fail($sformatf("rejected write of %08h to CHANNEL %0d changed the windows from %0d..%0d to %0d..%0d", data, channel,
                     previous[22:16], previous[30:24], values[0][22:16], values[0][30:24]));
    end
    if (values[1][STATUS_CFG_ERROR] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after a rejected write to CHANNEL %0d, cfg_error not set", values[1], channel));
    end

    // cleared by a write of its bit
    write_register(REG_STATUS, 32'd1 << STATUS_CFG_ERROR);
    u_ring.read_burst(addresses, values, lost);
    if (lost) begin
      fail("reads after clearing cfg_error lost");
      return;
    end
    if (values[0] !== previous) begin
      fail($sformatf("CHANNEL %0d reads %08h after cfg_error was cleared, expected %08h", channel, values[0], previous));
    end
    if (values[1][STATUS_CFG_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after a write of 1 to cfg_error", values[1]));
    end
  endtask

  // A read request carries a data field that nothing may take. Reads of TIMEBASE whose field
  // holds another period, each after a write whose data would be one too, must leave the
  // period that CHANNEL writes are checked against.
  task automatic timebase_reads();
    int addresses [$];
    logic [31:0] value;
    bit lost;
    write_register(REG_TIMEBASE, timebase(2500));

    // a shift legal only under the period in the read's field
    write_register(REG_ENABLE, 32'hffff_ffff);
    u_ring.access(1'b0, REG_TIMEBASE, timebase(4095), value, lost);
    if (lost) begin
      fail("read of TIMEBASE with a data field lost");
    end else if (value !== timebase(2500)) begin
      fail($sformatf("TIMEBASE read with %08h in its data field reads %08h, expected %08h", timebase(4095), value, timebase(2500)));
    end
    rejected_channel_write(22, channel_setting(3000, 12, 34));

    // a shift legal under the period written, not under the one in the read's field
    write_register(REG_OVERRUN, 32'h0000_0005);
    u_ring.access(1'b0, REG_TIMEBASE, timebase(5), value, lost);
    if (lost) begin
      fail("read of TIMEBASE with a data field lost");
    end else if (value !== timebase(2500)) begin
      fail($sformatf("TIMEBASE read with %08h in its data field reads %08h, expected %08h", timebase(5), value, timebase(2500)));
    end
    write_register(REG_CHANNEL + 23, channel_setting(2499, 7, 99));
    addresses = {REG_CHANNEL + 23, REG_TIMEBASE, REG_STATUS};
    check_registers(addresses, 1'b1);
  endtask

  // corrected times at the edges of the one-step correction on every channel, at periods short
  // enough for 2P to be reached
  task automatic correction_edges();
    int addresses [$];
    logic [31:0] data [$];

    // even channels with shifts just below the period
    addresses = {REG_TIMEBASE, REG_BANK_MAP0, REG_BANK_MAP1};
    data = {timebase(1500), 32'he4e4_e4e4, 32'he4e4_e4e4};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
      data.push_back(channel_setting((c % 2 == 0) ? 1499 - (3 * c) % 40 : (7 * c) % 50, 0, 127));
    end
    write_registers(addresses, data);
    directed_corrections(40, "corrections at period 1500");

    addresses = {REG_TIMEBASE};
    data = {timebase(2100)};
    write_registers(addresses, data);
    directed_corrections(40, "corrections at period 2100");

    // small shifts, so that every channel reaches below -P
    addresses = {REG_TIMEBASE};
    data = {timebase(150)};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_CHANNEL + c);
      data.push_back(channel_setting((5 * c) % 41, 0, 127));
    end
    write_registers(addresses, data);
    directed_corrections(40, "corrections at period 150");
  endtask

  task automatic directed_corrections(int count, string label);
    int period;
    int page;
    begin_directed(DIRECT_CORRECTED);
    period = int'(active_config.period);
    for (int c = 0; c < CHANNELS; c++) begin
      int shift;
      int lowest;
      int highest;
      int slot;
      int values [$];
      shift = int'(active_config.shift[c]);
      values = {-period - 2, -period - 1, -period, -period + 1, -2, -1, 0, 1, period - 2, period - 1, period, period + 1,
                2 * period - 2, 2 * period - 1, 2 * period, 2 * period + 1, 3 * period};
      for (int k = 0; k < count; k++) begin
        if (k % 2 == 0) begin
          values.push_back(shift - 256 + random_below(random_state, 4352));
        end else begin
          values.push_back(-period - 20 + random_below(random_state, 3 * period + 40));
        end
      end

      // times that one dither code in six or more can reach
      lowest = shift - 212;
      highest = shift + 4042;
      slot = c / 4;
      foreach (values[k]) begin
        if (values[k] >= lowest && values[k] <= highest) begin
          queue_directed(c, slot, values[k]);
          slot += 8;
        end
      end
    end
    end_directed(page);
    check_directed_page(page, label);
  endtask

  // a scale above 2^23 / P: every product from 128 << 16 up clamps to bin 127
  task automatic scale_clamp();
    int addresses [$];
    logic [31:0] data [$];
    int ranges [$];
    int page;
    addresses = {REG_TIMEBASE};
    data = {{16'hffff, 4'd0, 12'd4000}};
    write_registers(addresses, data);
    begin_directed(DIRECT_REDUCED);

    // reduced times whose product has one of bits 23 to 27 alone above bit 22, and the top of the period
    ranges = {129, 144, 257, 288, 513, 576, 1025, 1152, 2049, 2176, 3840, 3999};
    for (int c = 0; c < CHANNELS; c++) begin
      int slot;
      slot = c / 4;
      for (int reduced = 0; reduced < 136; reduced++) begin
        queue_directed(c, slot, reduced);
        slot += 8;
      end
      for (int k = 0; k < ranges.size(); k += 2) begin
        queue_directed(c, slot, ranges[k]);
        queue_directed(c, slot + 8, ranges[k + 1]);
        slot += 16;
        for (int n = 0; n < 4; n++) begin
          queue_directed(c, slot, ranges[k] + random_below(random_state, ranges[k + 1] - ranges[k] + 1));
          slot += 8;
        end
      end
    end
    end_directed(page);
    check_directed_page(page, "scale 65535 at period 4000");
  endtask

  // random bins at 4.8 per tclk cycle, ro_ready throttled, lines at random offsets, writes during traffic
  task automatic test_random();
    int page;
    int offset;
    int line_expected;
    bit carried;
    int periods [4];
    drops_allowed = 1'b1;
    periods = '{3000, 3500, 4000, 4095};
    start_run(0, '1);
    set_traffic('1, 24, 5, BIN_RANDOM);
    latency_cycles = 100;
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps);
    carried = 1'b0;
    for (int k = 0; k < 10; k++) begin
      u_sink.ready_mode = 1;
      u_sink.ready_percent = 60 + random_below(random_state, 41);
      case (k % 4)
        0: write_register(REG_BANK_MAP0 + random_below(random_state, 2), random_next(random_state));
        1: write_register(REG_CHANNEL + random_below(random_state, CHANNELS),
                          channel_setting(random_below(random_state, int'(active_config.period)),
                                          random_below(random_state, 40), 60 + random_below(random_state, 68)));
        2: write_register(REG_TIMEBASE, timebase(periods[random_below(random_state, 4)]));
        default: write_register(REG_ENABLE, random_next(random_state) | 32'hf0f0_f0f0);
      endcase
      // a line more than four cycles after its pixel marker belongs to the next one
      offset = random_below(random_state, 17) - 8;
      line_expected = (offset <= 4 || carried) ? 1 : 0;
      carried = (offset > 4);
      pixel_and_line(offset, line_expected, page);
      wait_cycles(5000);
    end
    traffic_on = 1'b0;
    u_sink.ready_mode = 0;
    wait_cycles(300);
    pixel(carried ? 1 : 0, page);
    wait_pages(80.0);
    check_register(REG_STATUS, 1'b1);
  endtask

  // one bin per bank hit every tclk cycle across swaps and up to saturation, the rest on one bin
  task automatic test_saturate();
    int page;
    int slots;
    start_run(1, '1);
    set_traffic(32'hffff_fff0, 4, 5, BIN_FIXED);
    for (int c = 0; c < CHANNELS; c++) begin
      fixed_bin[c] = 17;
      hammer_bin[c] = 8;
    end
    hammer_mask = 32'h0000_000f;
    traffic_from_ps = accept_after_ps;
    traffic_on = 1'b1;
    wait_until_ps(accept_after_ps);

    // repeat hits across swaps
    for (int k = 0; k < 3; k++) begin
      wait_cycles(2600);
      pixel(0, page);
    end

    // past 65,535 hits
    slots = 66000;
    traffic_slots_left = slots;
    while (traffic_slots_left != 0) begin
      @(posedge tclk);
    end
    traffic_on = 1'b0;
    traffic_slots_left = -1;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(80.0);
    for (int c = 0; c < 4; c++) begin
      if (u_score.received_bin(page, c, 8) != SATURATED) begin
        fail($sformatf("bin 8 of channel %0d reads %0d, expected saturation", c, u_score.received_bin(page, c, 8)));
      end
    end

    // saturated bins cleared
    traffic_slots_left = 300;
    traffic_on = 1'b1;
    while (traffic_slots_left != 0) begin
      @(posedge tclk);
    end
    traffic_on = 1'b0;
    traffic_slots_left = -1;
    wait_cycles(100);
    pixel(0, page);
    wait_pages(40.0);
    for (int k = 0; k < 2; k++) begin
      wait_cycles(100);
      pixel(0, page);
      wait_pages(40.0);
    end
  endtask

endmodule
