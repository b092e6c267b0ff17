module clock_source (
  output logic hclk,
  output logic tclk,
  output logic oclk,
  output logic rclk
);

  timeunit 1ns;
  timeprecision 1ps;

  int seed;
  real oclk_offset;
  real oclk_low;
  real rclk_offset;
  real rclk_low;
  event frame_start;

  // offsets and drift from the seed
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    oclk_offset = 1.0 + real'((seed * 7919) % 8000) / 1000.0;
    oclk_low = 5.0 + real'((seed * 13) % 7 + 1) / 1000.0;
    rclk_offset = 3.0 + real'((seed * 104729) % 40000) / 1000.0;
    rclk_low = 25.0 + real'((seed * 31) % 11 + 2) / 1000.0;
    hclk = 1'b0;
    tclk = 1'b0;
    oclk = 1'b0;
    rclk = 1'b0;
    fork
      run_frames();
      run_oclk();
      run_rclk();
    join_none
  end

  // hclk and tclk from one 25 ns frame so that every third hclk edge meets a tclk edge exactly
  task automatic run_frames();
    #(10.0);
    forever begin
      hclk = 1'b1;
      tclk = 1'b1;
      ->frame_start;
      #(4.167);
      hclk = 1'b0;
      #(2.083);
      tclk = 1'b0;
      #(2.083);
      hclk = 1'b1;
      #(4.167);
      hclk = 1'b0;
      tclk = 1'b1;
      #(4.167);
      hclk = 1'b1;
      #(2.083);
      tclk = 1'b0;
      #(2.083);
      hclk = 1'b0;
      #(4.167);
    end
  endtask

  task automatic run_oclk();
    #(oclk_offset);
    forever begin
      oclk = 1'b1;
      #(5.0);
      oclk = 1'b0;
      #(oclk_low);
    end
  endtask

  task automatic run_rclk();
    #(rclk_offset);
    forever begin
      rclk = 1'b1;
      #(25.0);
      rclk = 1'b0;
      #(rclk_low);
    end
  endtask

  function automatic real oclk_period();
    return 5.0 + oclk_low;
  endfunction

  function automatic real rclk_period();
    return 25.0 + rclk_low;
  endfunction

endmodule
