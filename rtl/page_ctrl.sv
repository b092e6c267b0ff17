module page_ctrl (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        marker_rst_n,
  input  logic        mark_pixel,
  input  logic        mark_line,
  input  logic [3:0]  clear_done,
  input  logic [63:0] cfg_bank_map,
  input  logic        drain_done,
  output logic        fill_page,
  output logic [63:0] fill_map_next,
  output logic [63:0] drain_map,
  output logic        drain_page,
  output logic        drain_line,
  output logic        drain_start,
  output logic        drain_busy,
  output logic        clear_all,
  output logic        overrun_pulse
);

  localparam logic [63:0] MAP_RESET = 64'hE4E4_E4E4_E4E4_E4E4;

  // the last increment of a closed page leaves the crossbar register at the swap edge and
  // the slice wants four cycles before the first drain address, so two cycles are added
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic [1:0]  marker_sync;
  logic [1:0]  marker_last;
  logic        pixel_edge;
  logic        line_edge;
  logic [3:0]  pixel_history;
  logic        pixel_recent;
  logic        line_paired;
  logic        line_pending;
  logic        held_pixel;
  logic        held_line;
  logic        held_next;
  logic        swap_ready;
  logic        swap;
  logic        swap_line;
  logic [3:0]  clear_seen;
  logic        clear_rise;
  logic [63:0] fill_map;
  logic [2:0]  settle_count;

  // markers
  // these registers run on rst_n alone, because a marker may rise in the first hclk cycle after
  // rst_n while hrst_n still waits for the common edge. each of them holds its reset value
  // through the cycle in which rst_n rises, so only the first synchronizer stage sees the release.
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_marker_sync (
    .clk   (hclk),
    .rst_n (marker_rst_n),
    .d     ({mark_line, mark_pixel}),
    .q     (marker_sync)
  );

  // edges, detectors reset to the asserted state
  assign pixel_edge = marker_sync[0] & ~marker_last[0];
  assign line_edge = marker_sync[1] & ~marker_last[1];

  // line pairing
  assign pixel_recent = pixel_edge | (|pixel_history);
  assign line_paired = (line_edge & pixel_recent) | (pixel_edge & line_pending);

  // held marker, one deep
  assign swap_ready = clear_all & ~drain_busy;
  assign swap = (held_pixel | pixel_edge) & swap_ready;
  assign held_next = (held_pixel | pixel_edge) & ~swap_ready;
  assign swap_line = held_line | line_paired;

  always_ff @(posedge hclk or negedge marker_rst_n) begin
    if (!marker_rst_n) begin
      marker_last <= 2'b11;
      pixel_history <= 4'd0;
      line_pending <= 1'b0;
      held_pixel <= 1'b0;
      held_line <= 1'b0;
    end else begin
      marker_last <= marker_sync;
      pixel_history <= {pixel_history[2:0], pixel_edge};
      line_pending <= (line_pending | (line_edge & ~pixel_recent)) & ~pixel_edge;
      held_pixel <= held_next;
      held_line <= held_next & swap_line;
    end
  end

  // clear after reset
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      clear_seen <= 4'd0;
      clear_all <= 1'b0;
    end else begin
      clear_seen <= clear_done;
      clear_all <= &clear_seen;
    end
  end

  // map copy of the filling page, taken when the clear ends and at each swap
  // the queues form their next requests with the value it takes at the coming edge
  assign clear_rise = &clear_seen & ~clear_all;
  assign fill_map_next = (swap | clear_rise) ? cfg_bank_map : fill_map;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fill_map <= MAP_RESET;
    end else begin
      fill_map <= fill_map_next;
    end
  end

  // swap, map copy and line flag of the closed page
  // a line paired after its marker has swapped goes to the page already closed
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fill_page <= 1'b0;
      drain_map <= MAP_RESET;
      drain_line <= 1'b0;
      drain_busy <= 1'b0;
    end else if (swap) begin
      fill_page <= ~fill_page;
      drain_map <= fill_map;
      drain_line <= swap_line;
      drain_busy <= 1'b1;
    end else begin
      drain_line <= drain_line | (line_paired & ~held_next);
      drain_busy <= drain_busy & ~drain_done;
    end
  end

  assign drain_page = ~fill_page;

  // drain start
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      settle_count <= 3'd0;
      drain_start <= 1'b0;
    end else begin
      if (swap) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
      drain_start <= settle_count == 3'd1;
    end
  end

  // overrun
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= pixel_edge & held_pixel;
    end
  end

  always @(posedge hclk) begin
    if (drain_done) begin
      done_while_busy: assert (drain_busy);
    end
  end

endmodule
