module tdc_model
  import tcspc_bench_pkg::*;
(
  input  logic         tclk,
  input  logic         rst_n,
  input  logic [255:0] tdc_dither,
  output logic [255:0] code_in_use
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] history [3][CHANNELS];
  logic [7:0] previous [CHANNELS];
  bit advancing [CHANNELS];
  bit armed;
  realtime reset_since;
  int edges_since_release;
  int mismatches;

  always @(negedge rst_n) begin
    reset_since = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      advancing[c] = 1'b0;
    end
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
  end

  // the conversion sampled at edge k + 4 uses the code shown after edge k
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      code_in_use[8*c +: 8] = history[2][c];
    end
  end

  initial begin
    armed = 1'b0;
    mismatches = 0;
    edges_since_release = 0;
    reset_since = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      advancing[c] = 1'b0;
      previous[c] = 8'd0;
      for (int k = 0; k < 3; k++) begin
        history[k][c] = 8'd0;
      end
    end
    forever begin
      @(posedge tclk);
      #(TCLK_NS - 0.3);
      sample_codes();
    end
  end

  task automatic sample_codes();
    logic [7:0] code [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      code[c] = tdc_dither[8*c +: 8];
      history[2][c] = history[1][c];
      history[1][c] = history[0][c];
      history[0][c] = code[c];
    end

    if (!rst_n && $realtime - reset_since > 0.5) begin
      armed = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (code[c] !== dither_reset(c)) begin
          report($sformatf("dither of channel %0d is %02h in reset, expected %02h", c, code[c], dither_reset(c)));
        end
      end
    end else if (armed && rst_n) begin
      edges_since_release++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (code[c] === dither_next(previous[c])) begin
          advancing[c] = 1'b1;
        end else if (advancing[c] || code[c] !== previous[c]) begin
          report($sformatf("dither of channel %0d went from %02h to %02h", c, previous[c], code[c]));
        end else if (edges_since_release > 400) begin
          report($sformatf("dither of channel %0d does not advance after reset", c));
          advancing[c] = 1'b1;
        end
        if (code[c] !== code[c % 8]) begin
          report($sformatf("dither of channel %0d differs from channel %0d", c, c % 8));
        end
        if (code[c] == 8'd0) begin
          report($sformatf("dither of channel %0d is 0", c));
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      previous[c] = code[c];
    end
  endtask

  // a broken sequence is reported a few times, not at every edge
  function automatic void report(string message);
    mismatches++;
    if (mismatches <= 8) begin
      fail(message);
    end
  endfunction

endmodule
