module tcspc_top #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         hclk,
  input  logic         tclk,
  input  logic         oclk,
  input  logic         rclk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         ring_rst_n,
  input  logic [31:0]  tdc_valid,
  input  logic [383:0] tdc_time,
  output logic [255:0] tdc_dither,
  output logic [31:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic         ro_last,
  output logic         ro_line,
  input  logic         mark_pixel,
  input  logic         mark_line,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             hrst_n;
  logic             trst_n;
  logic             orst_n;
  logic             fifo_rst_n;
  logic             link_rst_h;
  logic             rring_n;
  logic             rnode_n;
  logic             phase_ok;

  logic [31:0]      cfg_enable;
  logic [383:0]     cfg_shift;
  logic [223:0]     cfg_window_low;
  logic [223:0]     cfg_window_high;
  logic [63:0]      cfg_bank_map;
  logic [47:0]      cfg_period;
  logic [63:0]      cfg_scale;

  logic             bus_write;
  logic             bus_read;
  logic [9:0]       bus_address;
  logic [31:0]      bus_data;
  logic             bus_accept;
  logic             reject_pulse;
  logic [127:0]     slice_return;
  logic [31:0]      queue_return;
  logic [31:0]      page_return;

  logic [31:0]      ev_valid;
  logic [223:0]     ev_bin;
  logic [31:0][3:0] head_request;
  logic [3:0][31:0] request;
  logic [159:0]     head_group;
  logic [31:0]      pop;
  logic [31:0]      drop_pulse;
  logic [3:0][31:0] grant;
  logic [3:0]       bk_valid;
  logic [3:0][9:0]  bk_addr;
  logic [3:0]       bk_page;

  logic             fill_page;
  logic [63:0]      fill_map_next;
  logic [63:0]      drain_map;
  logic             drain_page;
  logic             drain_line;
  logic             drain_start;
  logic             drain_busy;
  logic             drain_done;
  logic             clear_all;
  logic [3:0]       clear_done;
  logic             overrun_pulse;
  logic             abort_pulse;

  logic             dr_valid;
  logic [9:0]       dr_addr;
  logic             dr_page;
  logic [63:0]      dr_data;

  logic             fifo_write;
  logic [65:0]      fifo_data;
  logic             fifo_rewind;
  logic [3:0]       fifo_write_count;
  logic [3:0]       fifo_release_count;
  logic             fifo_write_clear;
  logic             read_offset;
  logic             read_valid;
  logic [65:0]      read_data;
  logic             release_entry;

  // clocks and resets
  clock_reset u_clock_reset (
    .hclk             (hclk),
    .tclk             (tclk),
    .oclk             (oclk),
    .rclk             (rclk),
    .rst_n            (rst_n),
    .link_rst_n       (link_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .fifo_write_clear (fifo_write_clear),
    .hrst_n           (hrst_n),
    .trst_n           (trst_n),
    .orst_n           (orst_n),
    .link_rst_h       (link_rst_h),
    .rring_n          (rring_n),
    .rnode_n          (rnode_n),
    .phase_ok         (phase_ok)
  );

  // the fifo's read count survives a link reset, so that the write side can tell which beats were lost
  reset_sync u_fifo_reset (
    .clk       (oclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  // register ring
  ring_master u_ring_master (
    .rclk            (rclk),
    .rring_n         (rring_n),
    .rnode_n         (rnode_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .bus_write       (bus_write),
    .bus_read        (bus_read),
    .bus_address     (bus_address),
    .bus_data        (bus_data),
    .bus_accept      (bus_accept),
    .reject_pulse    (reject_pulse),
    .slice_return    (slice_return),
    .queue_return    (queue_return),
    .page_return     (page_return)
  );

  // register sections beside the slices
  slice_registers #(
    .SLICE (0)
  ) u_slice_registers0 (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .scan_en     (scan_en),
    .bus_write   (bus_write),
    .bus_read    (bus_read),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_accept  (bus_accept),
    .cfg_enable  (cfg_enable[7:0]),
    .cfg_shift   (cfg_shift[95:0]),
    .cfg_period  (cfg_period[11:0]),
    .cfg_scale   (cfg_scale[15:0]),
    .read_return (slice_return[31:0])
  );

  slice_registers #(
    .SLICE (1)
  ) u_slice_registers1 (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .scan_en     (scan_en),
    .bus_write   (bus_write),
    .bus_read    (bus_read),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_accept  (bus_accept),
    .cfg_enable  (cfg_enable[15:8]),
    .cfg_shift   (cfg_shift[191:96]),
    .cfg_period  (cfg_period[23:12]),
    .cfg_scale   (cfg_scale[31:16]),
    .read_return (slice_return[63:32])
  );

  slice_registers #(
    .SLICE (2)
  ) u_slice_registers2 (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .scan_en     (scan_en),
    .bus_write   (bus_write),
    .bus_read    (bus_read),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_accept  (bus_accept),
    .cfg_enable  (cfg_enable[23:16]),
    .cfg_shift   (cfg_shift[287:192]),
    .cfg_period  (cfg_period[35:24]),
    .cfg_scale   (cfg_scale[47:32]),
    .read_return (slice_return[95:64])
  );

  slice_registers #(
    .SLICE (3)
  ) u_slice_registers3 (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .scan_en     (scan_en),
    .bus_write   (bus_write),
    .bus_read    (bus_read),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_accept  (bus_accept),
    .cfg_enable  (cfg_enable[31:24]),
    .cfg_shift   (cfg_shift[383:288]),
    .cfg_period  (cfg_period[47:36]),
    .cfg_scale   (cfg_scale[63:48]),
    .read_return (slice_return[127:96])
  );

  // register sections beside the queues and page control
  queue_registers u_queue_registers (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .bus_write       (bus_write),
    .bus_read        (bus_read),
    .bus_address     (bus_address),
    .bus_data        (bus_data),
    .bus_accept      (bus_accept),
    .drop_pulse      (drop_pulse),
    .cfg_window_low  (cfg_window_low),
    .cfg_window_high (cfg_window_high),
    .read_return     (queue_return)
  );

  page_registers u_page_registers (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .scan_en       (scan_en),
    .bus_write     (bus_write),
    .bus_read      (bus_read),
    .bus_address   (bus_address),
    .bus_data      (bus_data),
    .reject_pulse  (reject_pulse),
    .phase_ok      (phase_ok),
    .clear_done    (clear_all),
    .filling_page  (fill_page),
    .drain_busy    (drain_busy),
    .overrun_pulse (overrun_pulse),
    .abort_pulse   (abort_pulse),
    .cfg_bank_map  (cfg_bank_map),
    .read_return   (page_return)
  );

  // slices
  tcspc_slice u_slice0 (
    .hclk       (hclk),
    .tclk       (tclk),
    .hrst_n     (hrst_n),
    .trst_n     (trst_n),
    .tdc_valid  (tdc_valid[7:0]),
    .tdc_time   (tdc_time[95:0]),
    .tdc_dither (tdc_dither[63:0]),
    .ev_valid   (ev_valid[7:0]),
    .ev_bin     (ev_bin[55:0]),
    .cfg_enable (cfg_enable[7:0]),
    .cfg_shift  (cfg_shift[95:0]),
    .cfg_period (cfg_period[11:0]),
    .cfg_scale  (cfg_scale[15:0]),
    .bk_valid   (bk_valid[0]),
    .bk_addr    (bk_addr[0]),
    .bk_page    (bk_page[0]),
    .dr_valid   (dr_valid),
    .dr_addr    (dr_addr),
    .dr_page    (dr_page),
    .dr_data    (dr_data[15:0]),
    .clear_done (clear_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  tcspc_slice u_slice1 (
    .hclk       (hclk),
    .tclk       (tclk),
    .hrst_n     (hrst_n),
    .trst_n     (trst_n),
    .tdc_valid  (tdc_valid[15:8]),
    .tdc_time   (tdc_time[191:96]),
    .tdc_dither (tdc_dither[127:64]),
    .ev_valid   (ev_valid[15:8]),
    .ev_bin     (ev_bin[111:56]),
    .cfg_enable (cfg_enable[15:8]),
    .cfg_shift  (cfg_shift[191:96]),
    .cfg_period (cfg_period[23:12]),
    .cfg_scale  (cfg_scale[31:16]),
    .bk_valid   (bk_valid[1]),
    .bk_addr    (bk_addr[1]),
    .bk_page    (bk_page[1]),
    .dr_valid   (dr_valid),
    .dr_addr    (dr_addr),
    .dr_page    (dr_page),
    .dr_data    (dr_data[31:16]),
    .clear_done (clear_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  tcspc_slice u_slice2 (
    .hclk       (hclk),
    .tclk       (tclk),
    .hrst_n     (hrst_n),
    .trst_n     (trst_n),
    .tdc_valid  (tdc_valid[23:16]),
    .tdc_time   (tdc_time[287:192]),
    .tdc_dither (tdc_dither[191:128]),
    .ev_valid   (ev_valid[23:16]),
    .ev_bin     (ev_bin[167:112]),
    .cfg_enable (cfg_enable[23:16]),
    .cfg_shift  (cfg_shift[287:192]),
    .cfg_period (cfg_period[35:24]),
    .cfg_scale  (cfg_scale[47:32]),
    .bk_valid   (bk_valid[2]),
    .bk_addr    (bk_addr[2]),
    .bk_page    (bk_page[2]),
    .dr_valid   (dr_valid),
    .dr_addr    (dr_addr),
    .dr_page    (dr_page),
    .dr_data    (dr_data[47:32]),
    .clear_done (clear_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  tcspc_slice u_slice3 (
    .hclk       (hclk),
    .tclk       (tclk),
    .hrst_n     (hrst_n),
    .trst_n     (trst_n),
    .tdc_valid  (tdc_valid[31:24]),
    .tdc_time   (tdc_time[383:288]),
    .tdc_dither (tdc_dither[255:192]),
    .ev_valid   (ev_valid[31:24]),
    .ev_bin     (ev_bin[223:168]),
    .cfg_enable (cfg_enable[31:24]),
    .cfg_shift  (cfg_shift[383:288]),
    .cfg_period (cfg_period[47:36]),
    .cfg_scale  (cfg_scale[63:48]),
    .bk_valid   (bk_valid[3]),
    .bk_addr    (bk_addr[3]),
    .bk_page    (bk_page[3]),
    .dr_valid   (dr_valid),
    .dr_addr    (dr_addr),
    .dr_page    (dr_page),
    .dr_data    (dr_data[63:48]),
    .clear_done (clear_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // channel queues
  for (genvar channel = 0; channel < 32; channel++) begin : g_channel
    channel_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .hclk         (hclk),
      .hrst_n       (hrst_n),
      .ev_valid     (ev_valid[channel]),
      .ev_bin       (ev_bin[7*channel +: 7]),
      .window_low   (cfg_window_low[7*channel +: 7]),
      .window_high  (cfg_window_high[7*channel +: 7]),
      .map_next     (fill_map_next[2*channel +: 2]),
      .head_request (head_request[channel]),
      .head_group   (head_group[5*channel +: 5]),
      .pop          (pop[channel]),
      .drop_pulse   (drop_pulse[channel])
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_request
      assign request[bank][channel] = head_request[channel][bank];
    end
  end

  // bank allocation
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_alloc u_alloc (
      .hclk       (hclk),
      .hrst_n     (hrst_n),
      .request    (request[bank]),
      .head_group (head_group),
      .fill_page  (fill_page),
      .grant      (grant[bank]),
      .bk_valid   (bk_valid[bank]),
      .bk_addr    (bk_addr[bank]),
      .bk_page    (bk_page[bank])
    );
  end

  assign pop = grant[0] | grant[1] | grant[2] | grant[3];

  // pages
  page_ctrl u_page_ctrl (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .marker_rst_n  (rst_n),
    .mark_pixel    (mark_pixel),
    .mark_line     (mark_line),
    .clear_done    (clear_done),
    .cfg_bank_map  (cfg_bank_map),
    .drain_done    (drain_done),
    .fill_page     (fill_page),
    .fill_map_next (fill_map_next),
    .drain_map     (drain_map),
    .drain_page    (drain_page),
    .drain_line    (drain_line),
    .drain_start   (drain_start),
    .drain_busy    (drain_busy),
    .clear_all     (clear_all),
    .overrun_pulse (overrun_pulse)
  );

  // drain and readout
  drain_ctrl u_drain_ctrl (
    .hclk               (hclk),
    .hrst_n             (hrst_n),
    .link_rst_h         (link_rst_h),
    .drain_start        (drain_start),
    .drain_busy         (drain_busy),
    .drain_page         (drain_page),
    .drain_map          (drain_map),
    .drain_line         (drain_line),
    .drain_done         (drain_done),
    .dr_valid           (dr_valid),
    .dr_addr            (dr_addr),
    .dr_page            (dr_page),
    .dr_data            (dr_data),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data),
    .fifo_rewind        (fifo_rewind),
    .fifo_write_count   (fifo_write_count),
    .fifo_release_count (fifo_release_count),
    .fifo_write_clear   (fifo_write_clear),
    .abort_pulse        (abort_pulse)
  );

  drain_fifo u_drain_fifo (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .write         (fifo_write),
    .write_data    (fifo_data),
    .rewind        (fifo_rewind),
    .write_count   (fifo_write_count),
    .release_count (fifo_release_count),
    .oclk          (oclk),
    .orst_n        (fifo_rst_n),
    .read_offset   (read_offset),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .release_entry (release_entry)
  );

  readout u_readout (
    .oclk          (oclk),
    .orst_n        (orst_n),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_last       (ro_last),
    .ro_line       (ro_line),
    .read_offset   (read_offset),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .release_entry (release_entry)
  );

  // slice spacing
  // a drain of a page comes at least four cycles after its last increment, and an increment at
  // least two cycles after the last drain address of its page
  logic [1:0]      increment_now;
  logic [1:0]      drain_now;
  logic [2:0][1:0] increment_before;
  logic [1:0]      drain_before;
  logic            draining;

  for (genvar page = 0; page < 2; page++) begin : g_spacing
    assign increment_now[page] = |(bk_valid & ~(bk_page ^ {4{1'(page)}}));
    assign drain_now[page] = dr_valid & (dr_page == 1'(page));
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      increment_before <= '0;
      drain_before <= '0;
      draining <= 1'b0;
    end else begin
      increment_before <= {increment_before[1:0], increment_now};
      drain_before <= drain_now;
      draining <= drain_start | (draining & ~drain_done);
    end
  end

  always @(posedge hclk) begin
    if (|drain_now) begin
      drain_after_increment: assert ((drain_now & (increment_now | increment_before[0] | increment_before[1] | increment_before[2])) == 2'b00);
    end
    if (|increment_now) begin
      increment_after_drain: assert ((increment_now & (drain_now | drain_before)) == 2'b00);
    end
    if (draining) begin
      closed_page_untouched: assert (~increment_now[drain_page]);
    end
  end

endmodule
