`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAIN0_LENGTH = 1;
  parameter int CHAIN1_LENGTH = 1;
  parameter int EXTRA_BITS = 200;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int LONGEST = CHAIN0_LENGTH > CHAIN1_LENGTH ? CHAIN0_LENGTH : CHAIN1_LENGTH;
  localparam int CYCLES = LONGEST + EXTRA_BITS;

  logic        tester_clock = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic [63:0] tdc_dither;
  logic [7:0]  ev_valid;
  logic [55:0] ev_bin;
  logic [15:0] dr_data;
  logic        clear_done;

  logic [CYCLES-1:0] pattern [2];
  int                length [2];
  int unsigned       compared [2];
  int unsigned       mismatches [2];
  int unsigned       unknown [2];
  int                seed;
  int                passed;

  // every clock port on the one tester clock, as in shift mode
  always #(SHIFT_PERIOD / 2) tester_clock = ~tester_clock;

  tcspc_slice dut (
    .hclk       (tester_clock),
    .tclk       (tester_clock),
    .hrst_n     (1'b1),
    .trst_n     (1'b1),
    .tdc_valid  (8'h00),
    .tdc_time   (96'h0),
    .tdc_dither (tdc_dither),
    .ev_valid   (ev_valid),
    .ev_bin     (ev_bin),
    .cfg_enable (8'h00),
    .cfg_shift  (96'h0),
    .cfg_period (12'h000),
    .cfg_scale  (16'h0000),
    .bk_valid   (1'b0),
    .bk_addr    (10'h000),
    .bk_page    (1'b0),
    .dr_valid   (1'b0),
    .dr_addr    (10'h000),
    .dr_page    (1'b0),
    .dr_data    (dr_data),
    .clear_done (clear_done),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    length[0] = CHAIN0_LENGTH;
    length[1] = CHAIN1_LENGTH;
    for (int chain = 0; chain < 2; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      seed = 17 + chain;
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $random(seed) & 1;
      end
    end

    // Inputs change and outputs are read at the falling edge. After the pattern's first
    // bit, each rising edge moves it one flop on, so bit k leaves a chain of n flops on
    // the falling edge that follows rising edge k + n.
    @(negedge tester_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 2; chain++) begin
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
    for (int chain = 0; chain < 2; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= EXTRA_BITS) begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, 2 - passed);
    if (passed == 2) begin
      $display("PASS scan flush");
    end else begin
      $display("FAIL scan flush");
    end
    $finish;
  end

endmodule
