`timescale 1ns / 1ps

module ring_master_tb;

  localparam int RESPONSE_LIMIT = 8;
  localparam int IDLE_GAP = 16;
  localparam logic [31:0] CHANNEL_RESET = 32'h7f000000;

  logic rclk = 1'b0;
  logic hclk = 1'b0;
  logic rring_n = 1'b0;
  logic rnode_n = 1'b0;
  logic hrst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic overrun_pulse = 1'b0;
  logic abort_pulse = 1'b0;
  logic [31:0] drop_pulse = '0;
  logic [31:0] cfg_enable;
  logic [383:0] cfg_shift;
  logic [223:0] cfg_window_low;
  logic [223:0] cfg_window_high;
  logic [63:0] cfg_bank_map;
  logic [11:0] cfg_period;
  logic [15:0] cfg_scale;

  int errors = 0;
  int edge_count = 0;
  int last_bit_edge = 0;
  int receive_count = 0;
  int frames_received = 0;
  int frame_start_edge = 0;
  logic [47:0] receive_frame = '0;
  logic [47:0] frame_seen = '0;

  always #25 rclk = ~rclk;
  always #4.1667 hclk = ~hclk;

  ring_master dut (
    .rclk(rclk),
    .rring_n(rring_n),
    .rnode_n(rnode_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .scan_en(1'b0),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .phase_ok(1'b1),
    .clear_done(1'b1),
    .filling_page(1'b0),
    .drain_busy(1'b0),
    .overrun_pulse(overrun_pulse),
    .abort_pulse(abort_pulse),
    .drop_pulse(drop_pulse),
    .cfg_enable(cfg_enable),
    .cfg_shift(cfg_shift),
    .cfg_window_low(cfg_window_low),
    .cfg_window_high(cfg_window_high),
    .cfg_bank_map(cfg_bank_map),
    .cfg_period(cfg_period),
    .cfg_scale(cfg_scale)
  );

  // ring output monitor
  always @(posedge rclk) begin
    edge_count = edge_count + 1;
    if (receive_count == 0) begin
      if (ring_out) begin
        receive_frame = 48'd1;
        receive_count = 1;
        frame_start_edge = edge_count;
      end
    end else begin
      receive_frame = {receive_frame[46:0], ring_out};
      receive_count = receive_count + 1;
      if (receive_count == 48) begin
        receive_count = 0;
        frame_seen = receive_frame;
        frames_received = frames_received + 1;
      end
    end
  end

  function automatic logic [47:0] frame(input logic [2:0] hop, input logic write, input logic done,
                                        input logic [9:0] address, input logic [31:0] data);
    frame = {1'b1, hop, write, done, address, data};
  endfunction

  task automatic send(input logic [47:0] bits);
    for (int i = 47; i >= 0; i--) begin
      @(negedge rclk);
      ring_in = bits[i];
    end
    last_bit_edge = edge_count + 1;
    @(negedge rclk);
    ring_in = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge rclk);
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: %h, expected %h", what, seen, expected);
      errors = errors + 1;
    end
  endtask

  // waits for the next frame on ring_out and returns the edge that launched its start bit
  task automatic receive(output logic [47:0] bits, output int launch_edge);
    int previous_count;
    previous_count = frames_received;
    for (int i = 0; i < 120 && frames_received == previous_count; i++) begin
      @(negedge rclk);
    end
    if (frames_received == previous_count) begin
      $display("FAIL no frame on ring_out");
      errors = errors + 1;
      bits = '0;
      launch_edge = 0;
    end else begin
      bits = frame_seen;
      launch_edge = frame_start_edge - 1;
    end
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input logic [31:0] expected);
    logic [47:0] bits;
    int launch_edge;
    send(frame(3'd0, write, 1'b0, address, data));
    receive(bits, launch_edge);
    check($sformatf("response header to %h", address), {16'd0, bits[47:32]},
          {16'd0, 1'b1, 3'd0, write, 1'b1, address});
    check($sformatf("response data of %h", address), bits[31:0], expected);
    if (launch_edge - last_bit_edge > RESPONSE_LIMIT) begin
      $display("FAIL response to %h started %0d cycles after the last bit", address,
               launch_edge - last_bit_edge);
      errors = errors + 1;
    end
    idle(IDLE_GAP);
  endtask

  task automatic forward(input logic [47:0] bits, input logic [47:0] expected);
    logic [47:0] seen;
    int launch_edge;
    send(bits);
    receive(seen, launch_edge);
    check("forwarded frame high", {16'd0, seen[47:32]}, {16'd0, expected[47:32]});
    check("forwarded frame data", seen[31:0], expected[31:0]);
    if (launch_edge != last_bit_edge + 1) begin
      $display("FAIL forward started at edge %0d, last bit at %0d", launch_edge, last_bit_edge);
      errors = errors + 1;
    end
    idle(IDLE_GAP);
  endtask

  initial begin

    // reset
    repeat (3) @(negedge rclk);
    rring_n = 1'b1;
    rnode_n = 1'b1;
    hrst_n = 1'b1;
    repeat (4) @(negedge rclk);

    // reset values
    access(1'b0, 10'h023, 32'd0, {16'd2097, 4'd0, 12'd4000});
    access(1'b0, 10'h021, 32'd0, 32'he4e4e4e4);
    access(1'b0, 10'h005, 32'd0, CHANNEL_RESET);
    access(1'b0, 10'h030, 32'd0, 32'd0);

    // write then read back
    access(1'b1, 10'h005, 32'h78030064, 32'h78030064);
    access(1'b0, 10'h005, 32'd0, 32'h78030064);
    check("cfg_shift of channel 5", {20'd0, cfg_shift[60 +: 12]}, 32'd100);
    check("cfg_window_low of channel 5", {25'd0, cfg_window_low[35 +: 7]}, 32'd3);
    check("cfg_window_high of channel 5", {25'd0, cfg_window_high[35 +: 7]}, 32'd120);
    access(1'b1, 10'h020, 32'h80000001, 32'h80000001);
    check("cfg_enable", cfg_enable, 32'h80000001);

    // forwarded request with hop 2, and a response passing through
    forward(frame(3'd2, 1'b1, 1'b0, 10'h006, 32'h11223344), frame(3'd1, 1'b1, 1'b0, 10'h006, 32'h11223344));
    forward(frame(3'd0, 1'b0, 1'b1, 10'h006, 32'h55667788), frame(3'd0, 1'b0, 1'b1, 10'h006, 32'h55667788));
    access(1'b0, 10'h006, 32'd0, CHANNEL_RESET);

    // write rejected by the shift rule
    access(1'b1, 10'h007, 32'h10020fa0, 32'h10020fa0);
    access(1'b0, 10'h007, 32'd0, CHANNEL_RESET);
    access(1'b0, 10'h024, 32'd0, 32'h00000007);
    access(1'b1, 10'h024, 32'h00000004, 32'h00000004);
    access(1'b0, 10'h024, 32'd0, 32'h00000003);

    // counter cleared by a write
    repeat (3) begin
      @(posedge hclk);
      overrun_pulse <= 1'b1;
      @(posedge hclk);
      overrun_pulse <= 1'b0;
    end
    access(1'b0, 10'h025, 32'd0, 32'd3);
    access(1'b1, 10'h025, 32'd0, 32'd0);
    access(1'b0, 10'h025, 32'd0, 32'd0);

    if (errors == 0) begin
      $display("PASS ring_master_tb");
      $finish;
    end
    $display("FAIL ring_master_tb: %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #2ms;
    $display("FAIL ring_master_tb: time-out");
    $fatal(1);
  end

endmodule
