`timescale 1ns / 1ps

module clock_reset_tb;

  localparam real COMMON_PERIOD = 25.0;
  localparam real HCLK_PERIOD = 25.0 / 3.0;

  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic oclk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic fifo_write_clear = 1'b0;
  logic hrst_n;
  logic trst_n;
  logic orst_n;
  logic link_rst_h;
  logic rring_n;
  logic rnode_n;
  logic phase_ok;

  logic skip_tclk = 1'b0;
  event frame_tick;
  real hrst_rise = 0.0;
  real trst_rise = 0.0;
  int errors = 0;

  clock_reset dut (
    .hclk(hclk),
    .tclk(tclk),
    .oclk(oclk),
    .rclk(rclk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .fifo_write_clear(fifo_write_clear),
    .hrst_n(hrst_n),
    .trst_n(trst_n),
    .orst_n(orst_n),
    .link_rst_h(link_rst_h),
    .rring_n(rring_n),
    .rnode_n(rnode_n),
    .phase_ok(phase_ok)
  );

  // hclk and tclk from one 25 ns frame, rising together at its start
  initial begin
    forever begin
      -> frame_tick;
      hclk = 1'b1;
      tclk = !skip_tclk;
      #4.167 hclk = 1'b0;
      #2.083 tclk = 1'b0;
      #2.083 hclk = 1'b1;
      #4.167 hclk = 1'b0;
      tclk = !skip_tclk;
      #4.167 hclk = 1'b1;
      #2.083 tclk = 1'b0;
      #2.083 hclk = 1'b0;
      #4.167;
    end
  end

  always #5 oclk = ~oclk;
  always #25 rclk = ~rclk;

  always @(posedge hrst_n) hrst_rise = $realtime;
  always @(posedge trst_n) trst_rise = $realtime;

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $realtime);
    errors = errors + 1;
  endtask

  // releases rst_n 1 ns after hclk edge k of a frame and checks the common-edge release
  task automatic release_at_phase(input int k);
    real release_time;
    real offset;
    rst_n = 1'b0;
    #1;
    if (hrst_n !== 1'b0 || trst_n !== 1'b0 || orst_n !== 1'b0 || rring_n !== 1'b0 || rnode_n !== 1'b0) begin
      fail("resets not asserted at once by rst_n");
    end
    repeat (2) @(frame_tick);
    repeat (k) @(posedge hclk);
    #1 rst_n = 1'b1;
    release_time = $realtime;

    fork
      begin
        wait (hrst_n === 1'b1 && trst_n === 1'b1);
      end
      begin
        repeat (60) @(posedge hclk);
      end
    join_any
    disable fork;
    #0.1;
    if (hrst_n !== 1'b1 || trst_n !== 1'b1) begin
      fail($sformatf("no release after rst_n rose at hclk phase %0d", k));
      return;
    end

    offset = hrst_rise - COMMON_PERIOD * $floor(hrst_rise / COMMON_PERIOD + 0.5);
    if (hrst_rise != trst_rise) begin
      fail($sformatf("phase %0d: hrst_n released at %0.3f, trst_n at %0.3f", k, hrst_rise, trst_rise));
    end
    if (offset > 0.001 || offset < -0.001) begin
      fail($sformatf("phase %0d: release at %0.3f is not a common edge", k, hrst_rise));
    end
    $display("phase %0d: rst_n rose at %0.3f, hrst_n and trst_n released at %0.3f (%0.0f hclk cycles)",
             k, release_time, hrst_rise, (hrst_rise - release_time) / HCLK_PERIOD);

    repeat (30) @(posedge hclk);
    if (phase_ok !== 1'b1) begin
      fail($sformatf("phase %0d: phase_ok not set after release", k));
    end
  endtask

  initial begin

    // release at each hclk phase
    for (int k = 0; k < 3; k++) begin
      release_at_phase(k);
    end

    // phase check after a lost tclk pulse
    @(frame_tick);
    #1 skip_tclk = 1'b1;
    #13 skip_tclk = 1'b0;
    repeat (10) @(posedge hclk);
    if (phase_ok !== 1'b0) begin
      fail("phase_ok still set after a lost tclk pulse");
    end
    repeat (30) @(posedge hclk);
    if (phase_ok !== 1'b0) begin
      fail("phase_ok not held at 0 after a phase error");
    end
    release_at_phase(0);

    // link reset: oclk held until the fifo write side is cleared
    @(posedge oclk);
    #2 link_rst_n = 1'b0;
    #1;
    if (orst_n !== 1'b0) begin
      fail("orst_n not asserted at once by link_rst_n");
    end
    if (hrst_n !== 1'b1) begin
      fail("link_rst_n reached hrst_n");
    end
    repeat (6) @(posedge hclk);
    if (link_rst_h !== 1'b1) begin
      fail("link_rst_h not set");
    end
    @(posedge hclk);
    fifo_write_clear <= 1'b1;
    #20 link_rst_n = 1'b1;
    repeat (40) @(posedge hclk);
    if (link_rst_h !== 1'b0) begin
      fail("link_rst_h not cleared after link_rst_n rose");
    end
    if (orst_n !== 1'b0) begin
      fail("orst_n released while the fifo write side is not cleared");
    end
    @(posedge hclk);
    fifo_write_clear <= 1'b0;
    repeat (8) @(posedge oclk);
    if (orst_n !== 1'b1) begin
      fail("orst_n not released after the fifo write side was cleared");
    end

    // link reset pulse shorter than an hclk cycle
    @(posedge hclk);
    #1 link_rst_n = 1'b0;
    #3 link_rst_n = 1'b1;
    fork
      wait (link_rst_h === 1'b1);
      repeat (20) @(posedge hclk);
    join_any
    disable fork;
    if (link_rst_h !== 1'b1) begin
      fail("short link reset not seen on link_rst_h");
    end
    if (orst_n !== 1'b0) begin
      fail("orst_n released before the hclk side saw a short link reset");
    end
    fork
      wait (orst_n === 1'b1);
      repeat (40) @(posedge hclk);
    join_any
    disable fork;
    if (orst_n !== 1'b1) begin
      fail("orst_n not released after a short link reset");
    end
    if (link_rst_h !== 1'b0) begin
      fail("orst_n released while link_rst_h is set");
    end

    // ring reset
    @(posedge rclk);
    #3 ring_rst_n = 1'b0;
    #1;
    if (rnode_n !== 1'b0 || rring_n !== 1'b1) begin
      fail("ring_rst_n did not clear rnode_n alone");
    end
    #100 ring_rst_n = 1'b1;
    repeat (3) @(posedge rclk);
    #1;
    if (rnode_n !== 1'b1) begin
      fail("rnode_n not released two rclk edges after ring_rst_n");
    end

    // test mode bypass
    test_mode = 1'b1;
    #3 rst_n = 1'b0;
    #1;
    if ({hrst_n, trst_n, orst_n, rring_n, rnode_n} !== 5'b00000) begin
      fail("test mode: resets do not follow rst_n low");
    end
    #3 rst_n = 1'b1;
    #1;
    if ({hrst_n, trst_n, orst_n, rring_n, rnode_n} !== 5'b11111) begin
      fail("test mode: resets do not follow rst_n high");
    end

    if (errors == 0) begin
      $display("PASS clock_reset_tb");
      $finish;
    end
    $display("FAIL clock_reset_tb: %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #100us;
    $display("FAIL clock_reset_tb: time-out");
    $fatal(1);
  end

endmodule
