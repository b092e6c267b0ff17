module page_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment_valid,
  input  logic [9:0]  increment_address,
  input  logic        drain_valid,
  input  logic [9:0]  drain_address,
  output logic        drain_data_valid,
  output logic [15:0] drain_data,
  output logic        clear_done
);

  logic        read_valid;
  logic [9:0]  read_address;
  logic [15:0] read_data_low;
  logic [15:0] read_data_high;
  logic        write_enable_low;
  logic        write_enable_high;
  logic [8:0]  write_address;
  logic [15:0] write_data;

  logic        p2_valid;
  logic [9:0]  p2_address;
  logic        p3_valid;
  logic [9:0]  p3_address;
  logic        p3_forward_p4;
  logic        p3_forward_p5;
  logic        p3_forward_p6;
  logic [15:0] p3_data_low;
  logic [15:0] p3_data_high;
  logic [15:0] p3_read_data;
  logic [15:0] p3_count;
  logic [16:0] p3_sum;
  logic [15:0] p3_next_count;
  logic        p4_valid;
  logic [9:0]  p4_address;
  logic [15:0] p4_count;
  logic        p5_valid;
  logic [9:0]  p5_address;
  logic [15:0] p5_count;
  logic [15:0] p6_count;

  logic        d2_valid;
  logic [9:0]  d2_address;
  logic        d3_valid;
  logic        d3_high;

  logic [8:0]  clear_address;

  // port A read for increment or drain
  assign read_valid = increment_valid | drain_valid;
  assign read_address = increment_valid ? increment_address : drain_address;

  // port B write of clear, increment or drain zero
  assign write_enable_low = ~clear_done | (p4_valid & ~p4_address[9]) | (d2_valid & ~d2_address[9]);
  assign write_enable_high = ~clear_done | (p4_valid & p4_address[9]) | (d2_valid & d2_address[9]);
  assign write_data = p4_valid ? p4_count : 16'h0000;
  assign write_address = ~clear_done ? clear_address : (p4_valid ? p4_address[8:0] : d2_address[8:0]);

  // memories
  sram_2p512x16 u_sram_lo (
    .clk           (clk),
    .read_enable   (read_valid & ~read_address[9]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data_low),
    .write_enable  (write_enable_low),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sram_2p512x16 u_sram_hi (
    .clk           (clk),
    .read_enable   (read_valid & read_address[9]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data_high),
    .write_enable  (write_enable_high),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // read data captured at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_data_low <= 16'h0000;
      p3_data_high <= 16'h0000;
    end else begin
      p3_data_low <= read_data_low;
      p3_data_high <= read_data_high;
    end
  end

  assign p3_read_data = p3_address[9] ? p3_data_high : p3_data_low;

  // forwarding, newest first
  // p4 writes at the next edge, p5 was written at the edge that loaded p3, and p6
  // was written at the edge of this read, whose data are then undefined
  always_comb begin
    if (p3_forward_p4) begin
      p3_count = p4_count;
    end else if (p3_forward_p5) begin
      p3_count = p5_count;
    end else if (p3_forward_p6) begin
      p3_count = p6_count;
    end else begin
      p3_count = p3_read_data;
    end
  end

  // saturating increment
  assign p3_sum = {1'b0, p3_count} + 17'd1;
  assign p3_next_count = p3_sum[15:0] | {16{p3_sum[16]}};

  // increment pipeline
  // the address compares run one stage early so that p4 sees only registered selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_address <= 10'd0;
      p3_valid <= 1'b0;
      p3_address <= 10'd0;
      p3_forward_p4 <= 1'b0;
      p3_forward_p5 <= 1'b0;
      p3_forward_p6 <= 1'b0;
      p4_valid <= 1'b0;
      p4_address <= 10'd0;
      p4_count <= 16'h0000;
      p5_valid <= 1'b0;
      p5_address <= 10'd0;
      p5_count <= 16'h0000;
      p6_count <= 16'h0000;
    end else begin
      p2_valid <= increment_valid;
      p2_address <= increment_address;
      p3_valid <= p2_valid;
      p3_address <= p2_address;
      p3_forward_p4 <= p3_valid & (p2_address == p3_address);
      p3_forward_p5 <= p4_valid & (p2_address == p4_address);
      p3_forward_p6 <= p5_valid & (p2_address == p5_address);
      p4_valid <= p3_valid;
      p4_address <= p3_address;
      p4_count <= p3_next_count;
      p5_valid <= p4_valid;
      p5_address <= p4_address;
      p5_count <= p4_count;
      p6_count <= p5_count;
    end
  end

  // drain pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_address <= 10'd0;
      d3_valid <= 1'b0;
      d3_high <= 1'b0;
    end else begin
      d2_valid <= drain_valid;
      d2_address <= drain_address;
      d3_valid <= d2_valid;
      d3_high <= d2_address[9];
    end
  end

  assign drain_data_valid = d3_valid;
  assign drain_data = d3_high ? p3_data_high : p3_data_low;

  // clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 9'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 9'd1;
      clear_done <= &clear_address;
    end
  end

  // request spacing
  always @(posedge clk) begin
    no_request_during_clear: assert (clear_done | ~read_valid);
    drain_after_increment: assert (~drain_valid | ~(increment_valid | p2_valid | p3_valid | p4_valid));
    increment_after_drain: assert (~increment_valid | ~(drain_valid | d2_valid));
  end

endmodule
