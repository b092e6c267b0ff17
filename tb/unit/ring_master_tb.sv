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

  logic bus_write;
  logic bus_read;
  logic [9:0] bus_address;
  logic [31:0] bus_data;
  logic bus_accept;
  logic reject_pulse;
  logic [127:0] slice_return;
  logic [31:0] queue_return;
  logic [31:0] page_return;

  logic [31:0] cfg_enable;
  logic [383:0] cfg_shift;
  logic [47:0] cfg_period;
  logic [63:0] cfg_scale;
  logic [223:0] cfg_window_low;
  logic [223:0] cfg_window_high;
  logic [63:0] cfg_bank_map;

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
    .bus_write(bus_write),
    .bus_read(bus_read),
    .bus_address(bus_address),
    .bus_data(bus_data),
    .bus_accept(bus_accept),
    .reject_pulse(reject_pulse),
    .slice_return(slice_return),
    .queue_return(queue_return),
    .page_return(page_return)
  );

  // sections as the top connects them
  for (genvar n = 0; n < 4; n++) begin : g_slice
    slice_registers #(
      .SLICE(n)
    ) u_slice_registers (
      .hclk(hclk),
      .hrst_n(hrst_n),
      .scan_en(1'b0),
      .bus_write(bus_write),
      .bus_read(bus_read),
      .bus_address(bus_address),
      .bus_data(bus_data),
      .bus_accept(bus_accept),
      .cfg_enable(cfg_enable[8*n +: 8]),
      .cfg_shift(cfg_shift[96*n +: 96]),
      .cfg_period(cfg_period[12*n +: 12]),
      .cfg_scale(cfg_scale[16*n +: 16]),
      .read_return(slice_return[32*n +: 32])
    );
  end

  queue_registers u_queue_registers (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .scan_en(1'b0),
    .bus_write(bus_write),
    .bus_read(bus_read),
    .bus_address(bus_address),
    .bus_data(bus_data),
    .bus_accept(bus_accept),
    .drop_pulse(drop_pulse),
    .cfg_window_low(cfg_window_low),
    .cfg_window_high(cfg_window_high),
    .read_return(queue_return)
  );

  page_registers u_page_registers (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .scan_en(1'b0),
    .bus_write(bus_write),
    .bus_read(bus_read),
    .bus_address(bus_address),
    .bus_data(bus_data),
    .reject_pulse(reject_pulse),
    .phase_ok(1'b1),
    .clear_done(1'b1),
    .filling_page(1'b0),
    .drain_busy(1'b0),
    .overrun_pulse(overrun_pulse),
    .abort_pulse(abort_pulse),
    .cfg_bank_map(cfg_bank_map),
    .read_return(page_return)
  );

  // ring output monitor
  always @(posedge rclk) begin
    edge_count = edge_count + 1;
    if (!rnode_n) begin
      receive_count = 0;
    end else if (receive_count == 0) begin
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

  // a ring reset loses the frame on ring_out
  always @(negedge rnode_n) begin
    receive_count = 0;
  end

  function automatic logic [47:0] frame(input logic [2:0] hop, input logic write, input logic done,
                                        input logic [9:0] address, input logic [31:0] data);
    frame = {1'b1, hop, write, done, address, data};
  endfunction

  function automatic logic [31:0] channel_setting(input int shift, input int low, input int high);
    channel_setting = {1'b0, 7'(high), 1'b0, 7'(low), 4'd0, 12'(shift)};
  endfunction

  // word of channel c as the sections drive it
  function automatic logic [31:0] channel_outputs(input int c);
    channel_outputs = {1'b0, cfg_window_high[7*c +: 7], 1'b0, cfg_window_low[7*c +: 7], 4'd0, cfg_shift[12*c +: 12]};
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

  task automatic exchange(input logic write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    logic [47:0] bits;
    int launch_edge;
    send(frame(3'd0, write, 1'b0, address, data));
    receive(bits, launch_edge);
    check($sformatf("response header to %h", address), {16'd0, bits[47:32]},
          {16'd0, 1'b1, 3'd0, write, 1'b1, address});
    if (launch_edge - last_bit_edge > RESPONSE_LIMIT) begin
      $display("FAIL response to %h started %0d cycles after the last bit", address,
               launch_edge - last_bit_edge);
      errors = errors + 1;
    end
    result = bits[31:0];
    idle(IDLE_GAP);
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input logic [31:0] expected);
    logic [31:0] result;
    exchange(write, address, data, result);
    check($sformatf("response data of %h", address), result, expected);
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

  // handshake phase when the ring reset falls
  localparam int PHASES = 7;
  int phase_hits [PHASES];
  int writes_made = 0;
  int writes_withdrawn = 0;

  function automatic int handshake_phase();
    logic request;
    logic first;
    logic seen;
    logic acknowledge;
    logic acknowledge_seen;
    request = dut.u_node.request;
    first = dut.u_registers.u_request_sync.sync_first;
    seen = dut.u_registers.request_seen;
    acknowledge = dut.u_registers.acknowledge;
    acknowledge_seen = dut.u_node.acknowledge_seen;
    if (request && !first && !acknowledge) return 1;
    if (request && first && !seen && !acknowledge) return 2;
    if (request && seen && !acknowledge) return 3;
    if (request && acknowledge && !acknowledge_seen) return 4;
    if (acknowledge && acknowledge_seen) return 5;
    if (!acknowledge && acknowledge_seen) return 6;
    return 0;
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      1: phase_name = "request raised";
      2: phase_name = "request between the hclk synchronizer flops";
      3: phase_name = "request seen in hclk";
      4: phase_name = "acknowledge raised";
      5: phase_name = "acknowledge seen in rclk";
      6: phase_name = "acknowledge fallen";
      default: phase_name = "no handshake";
    endcase
  endfunction

  // write CHANNEL 9, reset the ring node some time after the last bit, then read back: the write
  // is made whole or not at all, and CHANNEL 0 keeps its value
  task automatic cut_write(input int trial, input real delay_ns, input logic [31:0] canary);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    int phase;
    previous = channel_outputs(9);
    written = channel_setting(200 + 13 * trial, trial % 60, 64 + trial % 64);
    send(frame(3'd0, 1'b1, 1'b0, 10'h009, written));
    #(delay_ns);
    phase = handshake_phase();
    phase_hits[phase]++;
    rnode_n = 1'b0;
    repeat (3) @(posedge rclk);
    #2;
    rnode_n = 1'b1;
    idle(5 + IDLE_GAP);

    exchange(1'b0, 10'h009, 32'd0, value);
    if (value === written) begin
      writes_made++;
    end else if (value === previous) begin
      writes_withdrawn++;
    end else begin
      $display("FAIL ring reset %0.1f ns after the last bit (%s) left CHANNEL 9 at %h, neither %h nor %h",
               delay_ns, phase_name(phase), value, previous, written);
      errors = errors + 1;
    end
    check($sformatf("CHANNEL 9 outputs after a ring reset in phase %0d", phase), channel_outputs(9), value);
    access(1'b0, 10'h000, 32'd0, canary);
    check($sformatf("CHANNEL 0 outputs after a ring reset in phase %0d", phase), channel_outputs(0), canary);
  endtask

  initial begin
    logic [31:0] canary;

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
    access(1'b0, 10'h020, 32'd0, 32'h80000001);

    // one channel in each slice's section
    for (int c = 3; c < 32; c += 9) begin
      access(1'b1, 10'(c), channel_setting(1000 + c, c, 100 + c), channel_setting(1000 + c, c, 100 + c));
      access(1'b0, 10'(c), 32'd0, channel_setting(1000 + c, c, 100 + c));
      check($sformatf("outputs of channel %0d", c), channel_outputs(c), channel_setting(1000 + c, c, 100 + c));
    end

    // timebase in every slice section, bank map
    access(1'b1, 10'h023, {16'd2796, 4'd0, 12'd3000}, {16'd2796, 4'd0, 12'd3000});
    access(1'b0, 10'h023, 32'd0, {16'd2796, 4'd0, 12'd3000});
    for (int n = 0; n < 4; n++) begin
      check($sformatf("cfg_period of slice %0d", n), {20'd0, cfg_period[12*n +: 12]}, 32'd3000);
      check($sformatf("cfg_scale of slice %0d", n), {16'd0, cfg_scale[16*n +: 16]}, 32'd2796);
    end
    access(1'b1, 10'h022, 32'h1b1b6c6c, 32'h1b1b6c6c);
    access(1'b0, 10'h022, 32'd0, 32'h1b1b6c6c);
    check("cfg_bank_map", cfg_bank_map[63:32], 32'h1b1b6c6c);

    // forwarded request with hop 2, and a response passing through
    forward(frame(3'd2, 1'b1, 1'b0, 10'h006, 32'h11223344), frame(3'd1, 1'b1, 1'b0, 10'h006, 32'h11223344));
    forward(frame(3'd0, 1'b0, 1'b1, 10'h006, 32'h55667788), frame(3'd0, 1'b0, 1'b1, 10'h006, 32'h55667788));
    access(1'b0, 10'h006, 32'd0, CHANNEL_RESET);

    // shift checked against the period just written
    access(1'b1, 10'h007, channel_setting(3000, 2, 16), channel_setting(3000, 2, 16));
    access(1'b0, 10'h007, 32'd0, CHANNEL_RESET);
    access(1'b1, 10'h007, channel_setting(2999, 4, 40), channel_setting(2999, 4, 40));
    access(1'b0, 10'h007, 32'd0, channel_setting(2999, 4, 40));
    access(1'b1, 10'h024, 32'h00000004, 32'h00000004);
    access(1'b1, 10'h023, {16'd2097, 4'd0, 12'd4000}, {16'd2097, 4'd0, 12'd4000});

    // write rejected by the shift rule, neither half taken
    access(1'b1, 10'h007, 32'h10020fa0, 32'h10020fa0);
    access(1'b0, 10'h007, 32'd0, channel_setting(2999, 4, 40));
    check("outputs of channel 7 after a rejected write", channel_outputs(7), channel_setting(2999, 4, 40));
    access(1'b0, 10'h024, 32'd0, 32'h00000007);
    access(1'b1, 10'h024, 32'h00000003, 32'h00000003);
    access(1'b0, 10'h024, 32'd0, 32'h00000007);
    access(1'b1, 10'h024, 32'h00000004, 32'h00000004);
    access(1'b0, 10'h024, 32'd0, 32'h00000003);

    // counters cleared by a write
    repeat (3) begin
      @(posedge hclk);
      overrun_pulse <= 1'b1;
      drop_pulse[7] <= 1'b1;
      @(posedge hclk);
      overrun_pulse <= 1'b0;
      drop_pulse[7] <= 1'b0;
    end
    access(1'b0, 10'h025, 32'd0, 32'd3);
    access(1'b1, 10'h025, 32'd0, 32'd0);
    access(1'b0, 10'h025, 32'd0, 32'd0);
    access(1'b0, 10'h047, 32'd0, 32'd3);
    access(1'b1, 10'h047, 32'd0, 32'd0);
    access(1'b0, 10'h047, 32'd0, 32'd0);

    // ring reset at every point of the handshake
    canary = channel_setting(1234, 5, 99);
    access(1'b1, 10'h000, canary, canary);
    for (int trial = 0; trial < 120; trial++) begin
      cut_write(trial, (trial < 60) ? 2.0 * trial : 120.0 + 8.0 * (trial - 60), canary);
    end
    $display("ring resets: %0d writes made, %0d withdrawn", writes_made, writes_withdrawn);
    for (int phase = 1; phase < PHASES; phase++) begin
      $display("  %0d in phase %0d, %s", phase_hits[phase], phase, phase_name(phase));
      if (phase_hits[phase] == 0) begin
        $display("FAIL no ring reset in phase %0d, %s", phase, phase_name(phase));
        errors = errors + 1;
      end
    end
    if (writes_made == 0 || writes_withdrawn == 0) begin
      $display("FAIL ring resets did not fall on both sides of the write");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS ring_master_tb");
      $finish;
    end
    $display("FAIL ring_master_tb: %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #10ms;
    $display("FAIL ring_master_tb: time-out");
    $fatal(1);
  end

endmodule
