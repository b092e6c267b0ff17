module ring_controller
  import tcspc_bench_pkg::*;
(
  input  logic rclk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic ring_in,
  input  logic ring_out
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edge_count;
  longint earliest_start;
  longint last_bit_edge;
  int reset_generation;
  bit sending;
  int next_id;

  // frames sent and not yet answered, oldest first
  int pending_id [$];
  logic [47:0] pending_frame [$];
  longint pending_last_edge [$];
  int pending_kind [$];

  logic [47:0] reply_frame [int];
  bit reply_lost [int];
  bit reply_done [int];
  bit reply_started [int];
  event reply_event;
  event response_start;

  bit armed;
  bit receiving;
  int receive_count;
  logic [47:0] receive_shift;
  longint receive_start_edge;
  int frames_sent;

  wire in_reset = !rst_n || !ring_rst_n;

  initial begin
    ring_in = 1'b0;
    armed = 1'b0;
    edge_count = 0;
    earliest_start = 0;
    last_bit_edge = -100;
    reset_generation = 0;
    sending = 1'b0;
    next_id = 0;
    receiving = 1'b0;
    receive_count = 0;
    receive_shift = '0;
    receive_start_edge = 0;
    frames_sent = 0;
  end

  always @(posedge rclk) begin
    edge_count++;
  end

  // a reset loses the frame in progress and every reply still awaited
  always @(negedge rst_n or negedge ring_rst_n) begin
    armed = armed | !rst_n;
    reset_generation++;
    ring_in = 1'b0;
    receiving = 1'b0;
    while (pending_id.size() > 0) begin
      finish_reply(pending_id[0], '0, 1'b1);
      void'(pending_id.pop_front());
      void'(pending_frame.pop_front());
      void'(pending_last_edge.pop_front());
      void'(pending_kind.pop_front());
    end
  end

  always @(posedge rst_n or posedge ring_rst_n) begin
    if (rst_n && ring_rst_n) begin
      earliest_start = edge_count + 5;
    end
  end

  // receiver: sample ring_out just before each rising edge
  initial begin
    forever begin
      @(negedge rclk);
      #(24.7);
      receive_bit(ring_out);
    end
  end

  task automatic receive_bit(logic value);
    longint launch_edge;
    longint limit;
    launch_edge = edge_count;
    if (!armed) begin
      return;
    end
    if (in_reset) begin
      if (!ring_rst_n && value !== 1'b0) begin
        fail("ring_out is not 0 while ring_rst_n is held");
      end
      receiving = 1'b0;
      return;
    end

    if (receiving) begin
      receive_shift = {receive_shift[46:0], value};
      receive_count++;
      if (receive_count == 48) begin
        receiving = 1'b0;
        deliver(receive_shift, receive_start_edge);
      end
    end else if (value === 1'b1) begin
      receiving = 1'b1;
      receive_count = 1;
      receive_shift = 48'd1;
      receive_start_edge = launch_edge;
      if (pending_id.size() > 0) begin
        reply_started[pending_id[0]] = 1'b1;
      end
      ->response_start;
    end else if (value !== 1'b0) begin
      fail("ring_out is unknown between frames");
    end

    if (!receiving && pending_id.size() > 0) begin
      limit = pending_last_edge[0] + ((pending_kind[0] == RING_FORWARD) ? 1 : 8);
      if (launch_edge >= limit) begin
        fail($sformatf("no frame on ring_out by rclk edge %0d for the frame %012h", limit, pending_frame[0]));
        finish_reply(pending_id[0], '0, 1'b1);
        drop_pending();
      end
    end
  endtask

  function automatic void drop_pending();
    void'(pending_id.pop_front());
    void'(pending_frame.pop_front());
    void'(pending_last_edge.pop_front());
    void'(pending_kind.pop_front());
  endfunction

  function automatic void finish_reply(int id, logic [47:0] frame, bit lost);
    reply_frame[id] = frame;
    reply_lost[id] = lost;
    reply_done[id] = 1'b1;
    ->reply_event;
  endfunction

  function automatic void deliver(logic [47:0] frame, longint start_edge);
    logic [47:0] sent;
    logic [47:0] expected;
    longint delay;
    if (pending_id.size() == 0) begin
      fail($sformatf("unexpected frame %012h on ring_out", frame));
      return;
    end
    sent = pending_frame[0];
    delay = start_edge - pending_last_edge[0];
    if (pending_kind[0] == RING_FORWARD) begin
      expected = sent;
      if (sent[46:44] != 3'd0) begin
        expected[46:44] = sent[46:44] - 3'd1;
      end
      if (frame !== expected) begin
        fail($sformatf("frame %012h forwarded as %012h, expected %012h", sent, frame, expected));
      end
      if (delay != 1) begin
        fail($sformatf("frame %012h forwarded %0d rclk edges after its last bit, expected 1", sent, delay));
      end
    end else begin
      if (frame[42] !== 1'b1 || frame[43] !== sent[43] || frame[41:32] !== sent[41:32]) begin
        fail($sformatf("response %012h does not match the request %012h", frame, sent));
      end
      if (delay < 1 || delay > 8) begin
        fail($sformatf("response to %012h starts %0d rclk edges after the request", sent, delay));
      end
    end
    finish_reply(pending_id[0], frame, 1'b0);
    drop_pending();
  endfunction

  // send one frame MSB first, driven after each rising edge
  task automatic send_frame(input logic [47:0] frame, input int kind, output int id);
    int generation;
    bit lost;
    while (sending) begin
      @(posedge rclk);
    end
    sending = 1'b1;
    forever begin
      @(posedge rclk);
      #(1.0);
      if (!in_reset && edge_count + 1 >= earliest_start && edge_count + 1 >= last_bit_edge + 17) begin
        break;
      end
    end
    id = next_id;
    next_id++;
    reply_done[id] = 1'b0;
    reply_started[id] = 1'b0;
    generation = reset_generation;
    lost = 1'b0;
    for (int position = 47; position >= 0; position--) begin
      ring_in = frame[position];
      @(posedge rclk);
      #(1.0);
      if (reset_generation != generation) begin
        lost = 1'b1;
        break;
      end
    end
    ring_in = 1'b0;
    frames_sent++;
    if (lost) begin
      finish_reply(id, '0, 1'b1);
    end else begin
      last_bit_edge = edge_count;
      pending_id.push_back(id);
      pending_frame.push_back(frame);
      pending_last_edge.push_back(edge_count);
      pending_kind.push_back(kind);
    end
    sending = 1'b0;
  endtask

  task automatic wait_reply(input int id, output logic [47:0] frame, output bit lost);
    while (!reply_done[id]) begin
      @(reply_event);
    end
    frame = reply_frame[id];
    lost = reply_lost[id];
    reply_frame.delete(id);
    reply_lost.delete(id);
    reply_done.delete(id);
    reply_started.delete(id);
  endtask

  task automatic wait_reply_start(input int id);
    while (!reply_done[id] && !reply_started[id]) begin
      @(response_start or reply_event);
    end
  endtask

  function automatic logic [47:0] request(bit write, int address, logic [31:0] data);
    return {1'b1, 3'd0, write, 1'b0, 10'(address), data};
  endfunction

  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] result, output bit lost);
    int id;
    logic [47:0] frame;
    send_frame(request(write, address, data), RING_REPLY, id);
    wait_reply(id, frame, lost);
    result = frame[31:0];
  endtask

  // requests back to back, 16 idle cycles apart, replies collected in order
  task automatic burst(input bit write, input int addresses [$], input logic [31:0] data [$],
                       output logic [31:0] values [$], output bit lost);
    int ids [$];
    int count;
    count = addresses.size();
    values = {};
    lost = 1'b0;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          int id;
          send_frame(request(write, addresses[k], data[k]), RING_REPLY, id);
          ids.push_back(id);
        end
      end
      begin
        for (int k = 0; k < count; k++) begin
          logic [47:0] frame;
          bit one_lost;
          while (ids.size() <= k) begin
            @(posedge rclk);
          end
          wait_reply(ids[k], frame, one_lost);
          values.push_back(frame[31:0]);
          lost = lost | one_lost;
        end
      end
    join
  endtask

  task automatic read_burst(input int addresses [$], output logic [31:0] values [$], output bit lost);
    logic [31:0] zeros [$];
    foreach (addresses[k]) begin
      zeros.push_back(32'd0);
    end
    burst(1'b0, addresses, zeros, values, lost);
  endtask

  task automatic write_burst(input int addresses [$], input logic [31:0] data [$],
                             output logic [31:0] values [$], output bit lost);
    burst(1'b1, addresses, data, values, lost);
  endtask

  task automatic forward(input logic [47:0] frame, output bit lost);
    int id;
    logic [47:0] result;
    send_frame(frame, RING_FORWARD, id);
    wait_reply(id, result, lost);
  endtask

  function automatic bit idle();
    return !sending && pending_id.size() == 0 && !receiving;
  endfunction

endmodule
