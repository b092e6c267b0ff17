module ring_master (
  input  logic         rclk,
  input  logic         rring_n,
  input  logic         rnode_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic         ring_in,
  output logic         ring_out,
  output logic         bus_write,
  output logic         bus_read,
  output logic [9:0]   bus_address,
  output logic [31:0]  bus_data,
  output logic         bus_accept,
  output logic         reject_pulse,
  input  logic [127:0] slice_return,
  input  logic [31:0]  queue_return,
  input  logic [31:0]  page_return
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

endmodule
