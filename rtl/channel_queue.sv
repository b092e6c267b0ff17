module channel_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic       hclk,
  input  logic       hrst_n,
  input  logic       ev_valid,
  input  logic [6:0] ev_bin,
  input  logic [6:0] window_low,
  input  logic [6:0] window_high,
  input  logic [1:0] map_next,
  output logic [3:0] head_request,
  output logic [4:0] head_group,
  input  logic       pop,
  output logic       drop_pulse
);

  logic                        in_window;
  logic                        full;
  logic                        accept;
  logic [QUEUE_DEPTH-1:0]      entry_valid;
  logic [QUEUE_DEPTH-1:0][6:0] entry_bin;
  logic [QUEUE_DEPTH+1:0]      occupied;
  logic [QUEUE_DEPTH-1:0][6:0] bin_above;
  logic [QUEUE_DEPTH-1:0]      hold_valid;
  logic [QUEUE_DEPTH-1:0][6:0] hold_bin;
  logic [QUEUE_DEPTH-1:0]      shift_valid;
  logic [QUEUE_DEPTH-1:0][6:0] shift_bin;
  logic [1:0]                  hold_bank;
  logic [1:0]                  shift_bank;
  logic [3:0]                  hold_request;
  logic [3:0]                  shift_request;

  // window check
  assign in_window = (ev_bin >= window_low) & (ev_bin <= window_high);

  // a full queue drops the event even when its head leaves in the same cycle
  assign full = entry_valid[QUEUE_DEPTH-1];
  assign accept = ev_valid & in_window & ~full;

  // neighbours of each entry, padded at both ends
  assign occupied = {1'b0, entry_valid, 1'b1};
  assign bin_above = {entry_bin[QUEUE_DEPTH-1], entry_bin[QUEUE_DEPTH-1:1]};

  // next state without and with a pop
  // both are ready before the grant arrives, so the pop only drives the last mux
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic load_hold;
    logic load_shift;

    assign load_hold = accept & occupied[index] & ~occupied[index+1];
    assign hold_valid[index] = occupied[index+1] | (accept & occupied[index]);
    assign hold_bin[index] = load_hold ? ev_bin : entry_bin[index];

    assign load_shift = accept & occupied[index+1] & ~occupied[index+2];
    assign shift_valid[index] = occupied[index+2] | (accept & occupied[index+1]);
    assign shift_bin[index] = load_shift ? ev_bin : bin_above[index];
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      entry_valid <= '0;
      entry_bin <= '0;
    end else if (pop) begin
      entry_valid <= shift_valid;
      entry_bin <= shift_bin;
    end else begin
      entry_valid <= hold_valid;
      entry_bin <= hold_bin;
    end
  end

  assign head_group = entry_bin[0][6:2];

  // bank request of the next head, by the map of the page that fills in the next cycle
  // it is registered so that the allocation loop starts at a flip-flop
  assign hold_bank = hold_bin[0][1:0] + map_next;
  assign shift_bank = shift_bin[0][1:0] + map_next;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign hold_request[bank] = hold_valid[0] & (hold_bank == 2'(bank));
    assign shift_request[bank] = shift_valid[0] & (shift_bank == 2'(bank));
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      head_request <= 4'd0;
    end else if (pop) begin
      head_request <= shift_request;
    end else begin
      head_request <= hold_request;
    end
  end

  // drop count pulse
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= ev_valid & in_window & full;
    end
  end

  always @(posedge hclk) begin
    if (pop) begin
      pop_needs_head: assert (entry_valid[0]);
    end
  end

endmodule
