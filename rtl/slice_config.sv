module slice_config (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        tclk,
  input  logic        trst_n,
  input  logic [7:0]  cfg_enable,
  input  logic [95:0] cfg_shift,
  input  logic [11:0] cfg_period,
  input  logic [15:0] cfg_scale,
  input  logic        bank_clear_done,
  output logic        clear_done,
  output logic [7:0]  enable_tclk,
  output logic [95:0] shift_tclk,
  output logic [11:0] period_tclk,
  output logic [15:0] scale_tclk,
  output logic        clear_done_tclk
);

  logic [7:0]  enable_hclk;
  logic [95:0] shift_hclk;
  logic [11:0] period_hclk;
  logic [15:0] scale_hclk;
  logic [15:0] scale_early_tclk;

  // boundary registers
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      enable_hclk <= 8'd0;
      shift_hclk <= 96'd0;
      period_hclk <= 12'd0;
      scale_hclk <= 16'd0;
      clear_done <= 1'b0;
    end else begin
      enable_hclk <= cfg_enable;
      shift_hclk <= cfg_shift;
      period_hclk <= cfg_period;
      scale_hclk <= cfg_scale;
      clear_done <= bank_clear_done;
    end
  end

  // tclk copies
  // these are timed hclk to tclk paths of 4.17 ns, so nothing may sit between the registers
  // the scale runs one tclk cycle behind the period because f2 uses it one cycle after f1,
  // so every event sees period and scale from the same write
  always_ff @(posedge tclk or negedge trst_n) begin
    if (!trst_n) begin
      enable_tclk <= 8'd0;
      shift_tclk <= 96'd0;
      period_tclk <= 12'd0;
      scale_early_tclk <= 16'd0;
      scale_tclk <= 16'd0;
      clear_done_tclk <= 1'b0;
    end else begin
      enable_tclk <= enable_hclk;
      shift_tclk <= shift_hclk;
      period_tclk <= period_hclk;
      scale_early_tclk <= scale_hclk;
      scale_tclk <= scale_early_tclk;
      clear_done_tclk <= clear_done;
    end
  end

endmodule
