module register_file (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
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

  logic request_seen;
  logic capture;
  logic decode;
  logic take;
  logic collect;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic channel_access;
  logic shift_allowed;
  logic period_write;
  logic period_clk;
  logic [11:0] period;

  // request from the ring node
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen & ~decode & ~bus_write & ~bus_read & ~take & ~collect & ~acknowledge;

  // capture and schedule
  // The ring node holds the request fields while its request is high. After the access,
  // access_data holds the response: the data written or the value read.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      decode <= 1'b0;
      take <= 1'b0;
      collect <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      decode <= capture;
      take <= bus_write | bus_read;
      collect <= take;
      if (capture) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_data;
      end else if (collect && !access_write) begin
        access_data <= read_value;
      end
    end
  end

  assign response_data = access_data;

  // acknowledge
  // Every section has loaded a written word, and registered its read return, at the edge
  // that sets collect, so the acknowledge rises one edge after that.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      acknowledge <= 1'b0;
    end else if (collect) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // channel check
  assign channel_access = access_address[9:5] == 5'h00;
  assign shift_allowed = access_data[11:0] < period;

  // write bus
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_address <= '0;
      bus_data <= '0;
      bus_accept <= 1'b0;
      reject_pulse <= 1'b0;
      period_write <= 1'b0;
    end else begin
      bus_write <= decode & access_write;
      bus_read <= decode & ~access_write;
      bus_address <= access_address;
      bus_data <= access_data;
      bus_accept <= shift_allowed;
      reject_pulse <= decode & access_write & channel_access & ~shift_allowed;
      period_write <= decode & access_write & (access_address == 10'h023);
    end
  end

  // period copy
  clock_gate u_period_gate (
    .clk(hclk),
    .enable(period_write),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge period_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      period <= 12'd4000;
    end else begin
      period <= bus_data[11:0];
    end
  end

  // read return
  assign read_value = slice_return[31:0]
                    | slice_return[63:32]
                    | slice_return[95:64]
                    | slice_return[127:96]
                    | queue_return
                    | page_return;

endmodule
