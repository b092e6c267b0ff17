module drain_ctrl (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        link_rst_h,
  input  logic        drain_start,
  input  logic        drain_busy,
  input  logic        drain_page,
  input  logic [63:0] drain_map,
  input  logic        drain_line,
  output logic        drain_done,
  output logic        dr_valid,
  output logic [9:0]  dr_addr,
  output logic        dr_page,
  input  logic [63:0] dr_data,
  output logic        fifo_write,
  output logic [65:0] fifo_data,
  output logic        fifo_rewind,
  input  logic [3:0]  fifo_write_count,
  input  logic [3:0]  fifo_release_count,
  output logic        fifo_write_clear,
  output logic        abort_pulse
);

  // dr register to the arrival register of dr_data
  localparam int RETURN_STAGES = 5;

  logic                          sweeping;
  logic [9:0]                    sweep_addr;
  logic                          sweep_last;
  logic [3:0]                    reserve_count;
  logic                          credit_ok;
  logic                          link_down;
  logic                          discard;
  logic                          issue;
  logic                          dr_last;
  logic [1:0]                    dr_rotate;
  logic [RETURN_STAGES:1]        return_valid;
  logic [RETURN_STAGES:1]        return_last;
  logic [RETURN_STAGES:1][1:0]   return_rotate;
  logic [3:0][15:0]              bank_data;
  logic [3:0][15:0]              bin_data;
  logic                          entry_valid;
  logic                          entry_last;
  logic [1:0]                    entry_rotate;
  logic                          page_lost;
  logic                          page_lost_next;
  logic                          page_abort;
  logic                          tail_pending;
  logic [3:0]                    tail_count;
  logic                          tail_abort;
  logic                          abort_second;
  logic [1:0]                    link_timer;

  // credit, one entry reserved per address issued
  assign credit_ok = reserve_count - fifo_release_count < 4'd8;

  // a page that meets a link reset is still swept and cleared, but writes nothing
  assign link_down = link_rst_h | fifo_write_clear;
  assign discard = page_lost | link_down;

  // sweep
  assign sweep_last = &sweep_addr;
  assign issue = sweeping & (discard | credit_ok);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      sweeping <= 1'b0;
      sweep_addr <= 10'd0;
    end else if (drain_start) begin
      sweeping <= 1'b1;
      sweep_addr <= 10'd0;
    end else if (issue) begin
      sweeping <= ~sweep_last;
      sweep_addr <= sweep_addr + 10'd1;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      reserve_count <= 4'd0;
    end else if (fifo_rewind) begin
      reserve_count <= fifo_release_count;
    end else if (issue & ~discard) begin
      reserve_count <= reserve_count + 4'd1;
    end
  end

  // drain request to the slices
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      dr_valid <= 1'b0;
      dr_addr <= 10'd0;
      dr_page <= 1'b0;
      dr_last <= 1'b0;
      dr_rotate <= 2'd0;
    end else begin
      dr_valid <= issue;
      dr_addr <= sweep_addr;
      dr_page <= drain_page;
      dr_last <= sweep_last;
      dr_rotate <= drain_map[2*sweep_addr[9:5] +: 2];
    end
  end

  // returns in flight, and dr_data registered on arrival
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      return_valid <= '0;
      return_last <= '0;
      return_rotate <= '0;
      bank_data <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-1:1], dr_valid};
      return_last <= {return_last[RETURN_STAGES-1:1], dr_last};
      return_rotate <= {return_rotate[RETURN_STAGES-1:1], dr_rotate};
      bank_data <= dr_data;
    end
  end

  assign entry_valid = return_valid[RETURN_STAGES];
  assign entry_last = return_last[RETURN_STAGES];
  assign entry_rotate = return_rotate[RETURN_STAGES];

  // reorder, bin 4g+k is in bank (k + map) mod 4
  for (genvar offset = 0; offset < 4; offset++) begin : g_reorder
    logic [1:0] bank;

    assign bank = 2'(offset) + entry_rotate;
    assign bin_data[offset] = bank_data[bank];
  end

  assign fifo_write = entry_valid & ~discard;
  assign fifo_data = {entry_last & drain_line, entry_last, bin_data};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= entry_valid & entry_last;
    end
  end

  // link reset
  // the read side stops at once, so its released count settles two cycles after link_rst_h. the
  // write side is then rewound to it, which empties the fifo, and the oclk reset is held two
  // cycles longer so that the rewound pointer has passed its synchronizer before the readout runs.
  assign fifo_rewind = fifo_write_clear & (link_timer == 2'd1);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fifo_write_clear <= 1'b1;
      link_timer <= 2'd0;
    end else if (!fifo_write_clear) begin
      fifo_write_clear <= link_rst_h;
      link_timer <= 2'd0;
    end else if (link_timer != 2'd3) begin
      link_timer <= link_timer + 2'd1;
    end else begin
      fifo_write_clear <= link_rst_h;
    end
  end

  // page lost in the sweep
  assign page_lost_next = drain_busy & ~drain_done & (page_lost | link_down);
  assign page_abort = page_lost_next & ~page_lost;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      page_lost <= 1'b0;
    end else begin
      page_lost <= page_lost_next;
    end
  end

  // page whose last entries are still in the fifo or the readout
  assign tail_abort = fifo_rewind & tail_pending & (fifo_release_count != tail_count);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      tail_pending <= 1'b0;
      tail_count <= 4'd0;
    end else if (fifo_write & entry_last) begin
      tail_pending <= 1'b1;
      tail_count <= fifo_write_count + 4'd1;
    end else if (fifo_rewind | (fifo_release_count == tail_count)) begin
      tail_pending <= 1'b0;
    end
  end

  // abort count, two pages can be lost in one cycle
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      abort_pulse <= 1'b0;
      abort_second <= 1'b0;
    end else begin
      abort_pulse <= page_abort | tail_abort | abort_second;
      abort_second <= page_abort & tail_abort;
    end
  end

  always @(posedge hclk) begin
    if (drain_start) begin
      start_when_idle: assert (~(sweeping | (|return_valid) | dr_valid));
    end
    if (fifo_rewind) begin
      no_write_at_rewind: assert (~fifo_write);
    end
  end

endmodule
