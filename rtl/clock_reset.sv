module clock_reset (
  input  logic hclk,
  input  logic tclk,
  input  logic oclk,
  input  logic rclk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic fifo_write_clear,
  output logic hrst_n,
  output logic trst_n,
  output logic orst_n,
  output logic link_rst_h,
  output logic rring_n,
  output logic rnode_n,
  output logic phase_ok
);

  logic hclk_early_n;
  logic tclk_early_n;
  logic tclk_toggle;
  logic toggle_sample;
  logic toggle_previous;
  logic toggle_match;
  logic [1:0] phase;
  logic [1:0] pattern_count;
  logic locked;
  logic arm;
  logic hclk_release;
  logic tclk_release;
  logic phase_agree;
  logic phase_fail;
  logic oclk_hold;
  logic link_sync_n;
  logic hold_seen;
  logic link_idle;
  logic oclk_reset_in;
  logic ring_reset_in;

  // alignment resets
  reset_sync u_hclk_early (
    .clk(hclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(hclk_early_n)
  );

  reset_sync u_tclk_early (
    .clk(tclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(tclk_early_n)
  );

  // tclk toggle
  always_ff @(posedge tclk or negedge tclk_early_n) begin
    if (!tclk_early_n) begin
      tclk_toggle <= 1'b0;
    end else begin
      tclk_toggle <= ~tclk_toggle;
    end
  end

  // common edge detection
  // toggle_sample takes tclk_toggle over a timed related-clock path, not a
  // synchronizer. Two equal samples in a row occur only in the hclk cycle
  // that starts at a common edge, which is phase 0.
  assign toggle_match = toggle_sample == toggle_previous;
  assign locked = pattern_count == 2'd2;

  always_ff @(posedge hclk or negedge hclk_early_n) begin
    if (!hclk_early_n) begin
      toggle_sample <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_sample <= tclk_toggle;
      toggle_previous <= toggle_sample;
    end
  end

  // phase counter and pattern count
  // A stopped toggle matches in every cycle, and each match realigns the
  // counter, so the count reaches two only on matches three cycles apart.
  always_ff @(posedge hclk or negedge hclk_early_n) begin
    if (!hclk_early_n) begin
      phase <= 2'd0;
      pattern_count <= 2'd0;
    end else begin
      if (toggle_match && !locked) begin
        phase <= 2'd1;
      end else if (phase == 2'd2) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end

      if (!locked) begin
        if (toggle_match && phase == 2'd0) begin
          pattern_count <= pattern_count + 2'd1;
        end else if (toggle_match) begin
          pattern_count <= 2'd1;
        end else if (phase == 2'd0) begin
          pattern_count <= 2'd0;
        end
      end
    end
  end

  // common-edge release
  // arm rises at the hclk edge just before a common edge. The tclk release
  // flop then first sees it at the common edge, 8.33 ns later, while the
  // tclk edge 4.17 ns before arm rises still sees it low. Armed any earlier,
  // tclk would leave reset one edge ahead of hclk.
  always_ff @(posedge hclk or negedge hclk_early_n) begin
    if (!hclk_early_n) begin
      arm <= 1'b0;
      hclk_release <= 1'b0;
    end else begin
      if (locked && phase == 2'd1) begin
        arm <= 1'b1;
      end
      hclk_release <= arm;
    end
  end

  always_ff @(posedge tclk or negedge tclk_early_n) begin
    if (!tclk_early_n) begin
      tclk_release <= 1'b0;
    end else begin
      tclk_release <= arm;
    end
  end

  assign hrst_n = test_mode ? rst_n : hclk_release;
  assign trst_n = test_mode ? rst_n : tclk_release;

  // phase check after release
  assign phase_agree = toggle_match == (phase == 2'd0);

  always_ff @(posedge hclk or negedge hclk_early_n) begin
    if (!hclk_early_n) begin
      phase_fail <= 1'b0;
      phase_ok <= 1'b0;
    end else begin
      phase_fail <= phase_fail | (hclk_release & ~phase_agree);
      phase_ok <= hclk_release & phase_agree & ~phase_fail;
    end
  end

  // link reset handshake
  // link_idle falls on a link reset of any width and rises again only once
  // the hclk side has raised oclk_hold, so a pulse too short for hclk to
  // sample still reaches drain_ctrl. orst_n is released after oclk_hold falls.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_link_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(~link_idle),
    .q(link_rst_h)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      oclk_hold <= 1'b1;
    end else begin
      oclk_hold <= link_rst_h | fifo_write_clear;
    end
  end

  // oclk reset
  reset_sync u_oclk_link (
    .clk(oclk),
    .rst_n_in(rst_n & link_rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_sync_n)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_hold_sync (
    .clk(oclk),
    .rst_n(link_sync_n),
    .d(oclk_hold),
    .q(hold_seen)
  );

  always_ff @(posedge oclk or negedge link_sync_n) begin
    if (!link_sync_n) begin
      link_idle <= 1'b0;
    end else begin
      link_idle <= link_idle | hold_seen;
    end
  end

  assign oclk_reset_in = test_mode ? rst_n : (link_idle & ~hold_seen);

  reset_sync u_oclk (
    .clk(oclk),
    .rst_n_in(oclk_reset_in),
    .test_mode(test_mode),
    .rst_n_out(orst_n)
  );

  // rclk resets
  reset_sync u_ring (
    .clk(rclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rring_n)
  );

  assign ring_reset_in = rst_n & (test_mode | ring_rst_n);

  reset_sync u_ring_node (
    .clk(rclk),
    .rst_n_in(ring_reset_in),
    .test_mode(test_mode),
    .rst_n_out(rnode_n)
  );

endmodule
