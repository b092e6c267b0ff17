module ring_node (
  input  logic        rclk,
  input  logic        rring_n,
  input  logic        rnode_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  logic [47:0] receive_shift;
  logic [47:0] transmit_shift;
  logic frame_complete;
  logic [2:0] frame_hop;
  logic frame_write;
  logic frame_done;
  logic [9:0] frame_address;
  logic [31:0] frame_data;
  logic [2:0] forward_hop;
  logic forward_frame;
  logic execute_frame;
  logic request_waiting;
  logic acknowledge_seen;
  logic respond;

  // frame fields
  assign frame_complete = receive_shift[47];
  assign frame_hop = receive_shift[46:44];
  assign frame_write = receive_shift[43];
  assign frame_done = receive_shift[42];
  assign frame_address = receive_shift[41:32];
  assign frame_data = receive_shift[31:0];

  assign forward_hop = (frame_hop == 3'd0) ? 3'd0 : frame_hop - 3'd1;
  assign forward_frame = frame_complete & (frame_done | (frame_hop != 3'd0));
  assign execute_frame = frame_complete & ~forward_frame & ~request & ~request_waiting;
  assign respond = request & acknowledge_seen;

  // acknowledge synchronizer
  // Reset by rst_n alone, so that after a ring reset a new request still
  // waits for the acknowledge of the old one to fall.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(rclk),
    .rst_n(rring_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // receive
  always_ff @(posedge rclk or negedge rnode_n) begin
    if (!rnode_n) begin
      receive_shift <= '0;
    end else if (frame_complete) begin
      receive_shift <= {47'd0, ring_in};
    end else begin
      receive_shift <= {receive_shift[46:0], ring_in};
    end
  end

  // transmit
  always_ff @(posedge rclk or negedge rnode_n) begin
    if (!rnode_n) begin
      transmit_shift <= '0;
    end else if (forward_frame) begin
      transmit_shift <= {1'b1, forward_hop, frame_write, frame_done, frame_address, frame_data};
    end else if (respond) begin
      transmit_shift <= {1'b1, 3'd0, request_write, 1'b1, request_address, response_data};
    end else begin
      transmit_shift <= {transmit_shift[46:0], 1'b0};
    end
  end

  assign ring_out = transmit_shift[47];

  // request fields
  // Only rst_n clears them: the hclk side may still be taking a request that
  // a ring reset has withdrawn.
  always_ff @(posedge rclk or negedge rring_n) begin
    if (!rring_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (execute_frame) begin
      request_write <= frame_write;
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  // four-phase handshake
  always_ff @(posedge rclk or negedge rnode_n) begin
    if (!rnode_n) begin
      request <= 1'b0;
      request_waiting <= 1'b0;
    end else if (execute_frame) begin
      request <= ~acknowledge_seen;
      request_waiting <= acknowledge_seen;
    end else if (request_waiting && !acknowledge_seen) begin
      request <= 1'b1;
      request_waiting <= 1'b0;
    end else if (respond && !forward_frame) begin
      request <= 1'b0;
    end
  end

endmodule
