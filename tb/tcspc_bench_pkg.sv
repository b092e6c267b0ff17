package tcspc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 32;
  localparam int BINS = 128;
  localparam int PAGE_BINS = CHANNELS * BINS;
  localparam int PAGE_BEATS = 2048;
  localparam int SATURATED = 65535;
  localparam real HCLK_NS = 25.0 / 3.0;
  localparam real TCLK_NS = 12.5;

  // register map
  localparam int REG_CHANNEL = 'h000;
  localparam int REG_ENABLE = 'h020;
  localparam int REG_BANK_MAP0 = 'h021;
  localparam int REG_BANK_MAP1 = 'h022;
  localparam int REG_TIMEBASE = 'h023;
  localparam int REG_STATUS = 'h024;
  localparam int REG_OVERRUN = 'h025;
  localparam int REG_ABORT = 'h026;
  localparam int REG_DROP_COUNT = 'h040;

  localparam int RING_REPLY = 0;
  localparam int RING_FORWARD = 1;

  localparam int STATUS_CFG_ERROR = 2;

  // configuration as the histograms see it
  typedef struct packed {
    logic [CHANNELS-1:0][11:0] shift;
    logic [CHANNELS-1:0][6:0]  window_low;
    logic [CHANNELS-1:0][6:0]  window_high;
    logic [CHANNELS-1:0][1:0]  bank_map;
    logic [CHANNELS-1:0]       enable;
    logic [11:0]               period;
    logic [15:0]               scale;
  } config_t;

  // one conversion that may be counted: up to two bins it can land in (-1 for discarded)
  typedef struct packed {
    longint      sample_ps;
    int          latency_ps;
    int          epoch;
    byte         channel;
    shortint     bin_first;
    shortint     bin_second;
  } conversion_t;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 50) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic config_t reset_config();
    config_t value;
    for (int c = 0; c < CHANNELS; c++) begin
      value.shift[c] = 12'd0;
      value.window_low[c] = 7'd0;
      value.window_high[c] = 7'd127;
      value.bank_map[c] = 2'(c % 4);
    end
    value.enable = '0;
    value.period = 12'd4000;
    value.scale = 16'd2097;
    return value;
  endfunction

  function automatic logic [7:0] dither_next(logic [7:0] code);
    return {code[6:0], code[7] ^ code[5] ^ code[4] ^ code[3]};
  endfunction

  function automatic logic [7:0] dither_reset(int channel);
    return 8'((channel % 8) + 1);
  endfunction

  // correction, one modulo step, invalid discard, scale and clamp
  function automatic int reference_bin(int time_code, int dither, int shift, int period, int scale);
    int corrected;
    int reduced;
    longint product;
    corrected = time_code - dither + shift;
    if (corrected < 0) begin
      reduced = corrected + period;
    end else if (corrected >= period) begin
      reduced = corrected - period;
    end else begin
      reduced = corrected;
    end
    if (reduced < 0 || reduced >= period) begin
      return -1;
    end
    product = longint'(reduced) * longint'(scale);
    product = product >> 16;
    if (product > 127) begin
      return 127;
    end
    return int'(product);
  endfunction

  // bin counted for a conversion under one configuration, -1 when not counted
  function automatic int counted_bin(config_t setting, int channel, int time_code, int dither);
    int bin;
    if (!setting.enable[channel]) begin
      return -1;
    end
    bin = reference_bin(time_code, dither, int'(setting.shift[channel]), int'(setting.period), int'(setting.scale));
    if (bin < 0) begin
      return -1;
    end
    if (bin < int'(setting.window_low[channel]) || bin > int'(setting.window_high[channel])) begin
      return -1;
    end
    return bin;
  endfunction

  function automatic int bank_of(config_t setting, int channel, int bin);
    return (bin + int'(setting.bank_map[channel])) % 4;
  endfunction

  // lowest micro-time that lands in a bin, or the period when none does
  function automatic int bin_start(int bin, int period, int scale);
    longint start;
    start = (longint'(bin) * 65536 + longint'(scale) - 1) / longint'(scale);
    if (start >= period) begin
      return period;
    end
    return int'(start);
  endfunction

  // a time code whose corrected value is the micro-time given
  // The TDC measures from 0, so its time is never below the code. Only where the code pushes the
  // measurement past 4095, which periods above 3840 allow, is a time one period lower sent.
  function automatic int time_for(int micro_time, int dither, int shift, int period);
    int measured;
    int value;
    measured = micro_time - shift;
    if (measured < 0) begin
      measured = measured + period;
    end
    value = measured + dither;
    if (value > 4095) begin
      value = value - period;
    end
    return value;
  endfunction

  function automatic int unsigned random_next(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    int unsigned value;
    value = random_next(state);
    return int'(value % int'(limit));
  endfunction

  function automatic logic [31:0] channel_word(config_t setting, int channel);
    return {1'b0, setting.window_high[channel], 1'b0, setting.window_low[channel], 4'd0, setting.shift[channel]};
  endfunction

endpackage
