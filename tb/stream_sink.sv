module stream_sink
  import tcspc_bench_pkg::*;
(
  input  logic        oclk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic [31:0] ro_data,
  input  logic        ro_valid,
  input  logic        ro_last,
  input  logic        ro_line,
  output logic        ro_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ready policy, set by the test
  int ready_mode;
  int ready_percent;
  int stall_at_beat;
  int unsigned random_state;
  int seed;

  bit armed;
  realtime reset_since;
  bit reset_seen;
  longint edge_count;

  // page being received
  int beat;
  int counts [PAGE_BINS];
  realtime first_valid_ns;
  longint first_edge;
  bit ready_held;
  bit waiting;
  bit page_open;
  logic [34:0] held_beat;

  // last page received
  int pages_done;
  int done_counts [PAGE_BINS];
  realtime done_first_valid_ns;
  int done_cycles;
  bit done_line;
  bit done_ready_held;
  event page_done;
  int beats_total;

  wire in_reset = !rst_n || !link_rst_n;

  initial begin
    ro_ready = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stall_at_beat = -1;
    random_state = 32'h1234_5679;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h0001_0003);
    end
    armed = 1'b0;
    reset_since = 0.0;
    reset_seen = 1'b0;
    edge_count = 0;
    beat = 0;
    first_valid_ns = 0.0;
    first_edge = 0;
    ready_held = 1'b1;
    waiting = 1'b0;
    page_open = 1'b0;
    held_beat = '0;
    pages_done = 0;
    done_first_valid_ns = 0.0;
    done_cycles = 0;
    done_line = 1'b0;
    done_ready_held = 1'b0;
    beats_total = 0;
    for (int k = 0; k < PAGE_BINS; k++) begin
      counts[k] = 0;
      done_counts[k] = 0;
    end
  end

  always @(negedge rst_n or negedge link_rst_n) begin
    reset_since = $realtime;
    reset_seen = 1'b1;
    #(0.5);
    if (armed && ro_valid !== 1'b0) begin
      fail("ro_valid does not fall at once when a reset is asserted");
    end
  end

  always @(posedge oclk) begin
    edge_count++;
  end

  initial begin
    forever begin
      logic [34:0] middle;
      logic [34:0] before_edge;
      @(posedge oclk);
      #(1.0);
      ro_ready = next_ready();
      reset_seen = 1'b0;
      #(1.0);
      middle = {ro_valid, ro_last, ro_line, ro_data};
      @(negedge oclk);
      #(4.7);
      before_edge = {ro_valid, ro_last, ro_line, ro_data};
      sample(middle, before_edge);
    end
  end

  function automatic logic next_ready();
    if (in_reset) begin
      return 1'b1;
    end
    if (stall_at_beat >= 0 && beat >= stall_at_beat) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(random_state, 100) < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  task automatic sample(logic [34:0] middle, logic [34:0] before_edge);
    logic valid;
    valid = before_edge[34];
    if (in_reset) begin
      if (!rst_n && $realtime - reset_since > 0.5) begin
        armed = 1'b1;
      end
      if (armed && $realtime - reset_since > 0.5 && valid !== 1'b0) begin
        fail("ro_valid is high while the readout is in reset");
      end
      discard_page();
      waiting = 1'b0;
      return;
    end
    if (!armed) begin
      return;
    end

    // outputs move only at the rising edge and ro_valid does not follow ro_ready
    if (!reset_seen && middle !== before_edge) begin
      fail($sformatf("readout outputs changed within an oclk cycle: %09h then %09h", middle, before_edge));
    end
    if (waiting && (valid !== 1'b1 || before_edge !== held_beat)) begin
      fail($sformatf("beat %0d changed before it was accepted: %09h then %09h", beat, held_beat, before_edge));
    end
    if (valid === 1'b1 && !page_open) begin
      page_open = 1'b1;
      first_valid_ns = $realtime;
      ready_held = 1'b1;
    end
    if (page_open) begin
      ready_held = ready_held & ro_ready;
    end
    waiting = (valid === 1'b1) && !ro_ready;
    held_beat = before_edge;
    if (valid === 1'b1 && ro_ready) begin
      accept(before_edge[31:0], before_edge[33], before_edge[32]);
    end else if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("ro_valid is unknown");
    end
  endtask

  task automatic accept(logic [31:0] data, logic last, logic line);
    int channel;
    int bin;
    channel = beat / 64;
    bin = 2 * (beat % 64);
    counts[channel * BINS + bin] = int'(data[15:0]);
    counts[channel * BINS + bin + 1] = int'(data[31:16]);
    if (beat == 0) begin
      first_edge = edge_count + 1;
    end
    if (last !== (beat == PAGE_BEATS - 1)) begin
      fail($sformatf("ro_last is %b on beat %0d", last, beat));
    end
    if (beat != PAGE_BEATS - 1 && line !== 1'b0) begin
      fail($sformatf("ro_line is high on beat %0d", beat));
    end
    beats_total++;
    beat++;
    if (beat == PAGE_BEATS) begin
      done_counts = counts;
      done_first_valid_ns = first_valid_ns;
      done_cycles = int'(edge_count + 1 - first_edge + 1);
      done_line = line;
      done_ready_held = ready_held;
      pages_done++;
      beat = 0;
      page_open = 1'b0;
      stall_at_beat = -1;
      ->page_done;
    end
  endtask

  function automatic void discard_page();
    beat = 0;
    page_open = 1'b0;
    stall_at_beat = -1;
    ready_mode = READY_HIGH;
  endfunction

endmodule
