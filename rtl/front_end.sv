module front_end #(
  parameter logic [7:0] DITHER_SEED = 8'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear_done,
  input  logic [11:0] shift,
  input  logic [11:0] period,
  input  logic [15:0] scale,
  input  logic        tdc_valid,
  input  logic [11:0] tdc_time,
  output logic [7:0]  tdc_dither,
  output logic        event_valid,
  output logic [6:0]  event_bin
);

  logic [7:0]  dither;
  logic [7:0]  dither_delay1;
  logic [7:0]  dither_delay2;
  logic [7:0]  dither_delay3;

  logic        f0_valid;
  logic [11:0] f0_time;
  logic [7:0]  f0_code;

  logic [13:0] time_wide;
  logic [13:0] code_wide;
  logic [13:0] shift_wide;
  logic [13:0] period_wide;
  logic [13:0] offset;
  logic [13:0] offset_plus_period;
  logic [13:0] offset_minus_period;
  logic [13:0] offset_minus_two_periods;
  logic        below_period;
  logic        above_period;
  logic [11:0] folded;
  logic        folded_in_range;
  logic        unused_offset_bits;

  logic        f1_valid;
  logic [11:0] f1_time;

  logic [27:0] product;
  logic [6:0]  scaled_bin;
  logic        unused_fraction;

  logic        f2_valid;
  logic [6:0]  f2_bin;

  // dither sequence and the codes still inside the tdc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= DITHER_SEED;
      dither_delay1 <= DITHER_SEED;
      dither_delay2 <= DITHER_SEED;
      dither_delay3 <= DITHER_SEED;
    end else begin
      dither <= {dither[6:0], dither[7] ^ dither[5] ^ dither[4] ^ dither[3]};
      dither_delay1 <= dither;
      dither_delay2 <= dither_delay1;
      dither_delay3 <= dither_delay2;
    end
  end

  assign tdc_dither = dither;

  // f0 port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_valid <= 1'b0;
      f0_time <= 12'd0;
      f0_code <= 8'd0;
    end else begin
      f0_valid <= tdc_valid & enable & clear_done;
      f0_time <= tdc_time;
      f0_code <= dither_delay3;
    end
  end

  // f1 dither removal, shift and one fold into the period
  // each candidate is its own sum so that none waits for the plain offset
  assign time_wide = {2'b00, f0_time};
  assign code_wide = {6'b000000, f0_code};
  assign shift_wide = {2'b00, shift};
  assign period_wide = {2'b00, period};
  assign offset = time_wide - code_wide + shift_wide;
  assign offset_plus_period = time_wide - code_wide + shift_wide + period_wide;
  assign offset_minus_period = time_wide - code_wide + shift_wide - period_wide;
  assign offset_minus_two_periods = time_wide - code_wide + shift_wide - {period_wide[12:0], 1'b0};

  assign below_period = offset[13];
  assign above_period = ~offset_minus_period[13];
  assign folded = below_period ? offset_plus_period[11:0] : (above_period ? offset_minus_period[11:0] : offset[11:0]);
  assign folded_in_range = below_period ? ~offset_plus_period[13] : (above_period ? offset_minus_two_periods[13] : 1'b1);

  assign unused_offset_bits = ^{offset[12], offset_plus_period[12], offset_minus_period[12], offset_minus_two_periods[12:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_time <= 12'd0;
    end else begin
      f1_valid <= f0_valid & folded_in_range;
      f1_time <= folded;
    end
  end

  // f2 scale to bins, clamped to 127
  assign product = {16'd0, f1_time} * {12'd0, scale};
  assign scaled_bin = (|product[27:23]) ? 7'd127 : product[22:16];
  assign unused_fraction = ^product[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_bin <= 7'd0;
    end else begin
      f2_valid <= f1_valid;
      f2_bin <= scaled_bin;
    end
  end

  assign event_valid = f2_valid;
  assign event_bin = f2_bin;

endmodule
