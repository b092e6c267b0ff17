module ring_master (
  input  logic         rclk,
  input  logic         rring_n,
  input  logic         rnode_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         phase_ok,
  input  logic         clear_done,
  input  logic         filling_page,
  input  logic         drain_busy,
  input  logic         overrun_pulse,
  input  logic         abort_pulse,
  input  logic [31:0]  drop_pulse,
  output logic [31:0]  cfg_enable,
  output logic [383:0] cfg_shift,
  output logic [223:0] cfg_window_low,
  output logic [223:0] cfg_window_high,
  output logic [63:0]  cfg_bank_map,
  output logic [11:0]  cfg_period,
  output logic [15:0]  cfg_scale
);

  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] response_data;

  ring_node u_node (
    .rclk(rclk),
    .rring_n(rring_n),
    .rnode_n(rnode_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data)
  );

  register_file u_registers (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .phase_ok(phase_ok),
    .clear_done(clear_done),
    .filling_page(filling_page),
    .drain_busy(drain_busy),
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

endmodule
