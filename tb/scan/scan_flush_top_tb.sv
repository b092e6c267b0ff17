`timescale 1ns / 1ps

module scan_flush_top_tb;

  parameter int EXTRA_BITS = 200;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

  logic         tester_clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [255:0] tdc_dither;
  logic [31:0]  ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_line;
  logic         ring_out;

  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  int                    length [CHAINS];
  int unsigned           compared [CHAINS];
  int unsigned           mismatches [CHAINS];
  int unsigned           unknown [CHAINS];
  int                    listed;
  int                    cycles;
  int                    seed;
  int                    passed;
  int                    cell_errors;

  // every clock port on the one tester clock, as in shift mode
  always #(SHIFT_PERIOD / 2) tester_clock = ~tester_clock;

  tcspc_top dut (
    .hclk       (tester_clock),
    .tclk       (tester_clock),
    .oclk       (tester_clock),
    .rclk       (tester_clock),
    .rst_n      (1'b1),
    .link_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .tdc_valid  (32'h0),
    .tdc_time   (384'h0),
    .tdc_dither (tdc_dither),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (1'b0),
    .ro_last    (ro_last),
    .ro_line    (ro_line),
    .mark_pixel (1'b0),
    .mark_line  (1'b0),
    .ring_in    (1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // lock-up latch and clock gate models, checked on their own
  logic latch_data = 1'b0;
  logic latch_gate_n = 1'b1;
  logic latch_q;
  logic gate_clock = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clock;

  sg13g2_dllrq_1 u_latch_check (
    .D       (latch_data),
    .GATE_N  (latch_gate_n),
    .RESET_B (1'b1),
    .Q       (latch_q)
  );

  sg13g2_slgcp_1 u_gate_check (
    .GATE (gate_enable),
    .SCE  (gate_test_enable),
    .CLK  (gate_clock),
    .GCLK (gated_clock)
  );

  task automatic expect_cell(input string name, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("cell model: %s is %b, expected %b", name, actual, expected);
      cell_errors++;
    end
  endtask

  task automatic check_cells();
    cell_errors = 0;

    latch_gate_n = 1'b0;
    latch_data = 1'b1;
    #1 expect_cell("latch open, D rising", latch_q, 1'b1);
    latch_data = 1'b0;
    #1 expect_cell("latch open, D falling", latch_q, 1'b0);
    latch_gate_n = 1'b1;
    #1 latch_data = 1'b1;
    #1 expect_cell("latch closed", latch_q, 1'b0);
    latch_gate_n = 1'b0;
    #1 expect_cell("latch reopened", latch_q, 1'b1);

    #1 gate_clock = 1'b1;
    #1 expect_cell("gate disabled", gated_clock, 1'b0);
    gate_clock = 1'b0;
    gate_test_enable = 1'b1;
    #1 gate_clock = 1'b1;
    #1 expect_cell("gate test enabled", gated_clock, 1'b1);
    gate_test_enable = 1'b0;
    #1 expect_cell("gate enable held while high", gated_clock, 1'b1);
    gate_clock = 1'b0;
    #1 gate_clock = 1'b1;
    #1 expect_cell("gate enable dropped", gated_clock, 1'b0);
    gate_clock = 1'b0;
    gate_enable = 1'b1;
    #1 gate_clock = 1'b1;
    #1 expect_cell("gate enabled", gated_clock, 1'b1);
  endtask

  initial begin
    check_cells();
    if (cell_errors != 0) begin
      $display("FAIL scan flush: cell models");
      $finish;
    end

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), listed) || listed < 1) begin
        $display("FAIL scan flush: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = listed;
      if (length[chain] + EXTRA_BITS > cycles) begin
        cycles = length[chain] + EXTRA_BITS;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan flush: %0d shift cycles exceed the pattern store", cycles);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      seed = 31 + chain;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $random(seed) & 1;
      end
    end

    // Inputs change and outputs are read at the falling edge, so bit k leaves a chain of
    // n registers on the falling edge after rising edge k + n. Lock-up latches are open
    // in the low phase and add no cycle.
    @(negedge tester_clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge tester_clock);
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= EXTRA_BITS) begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    if (passed == CHAINS) begin
      $display("PASS scan flush");
    end else begin
      $display("FAIL scan flush");
    end
    $finish;
  end

endmodule
