`timescale 1ns / 1ps

module drain_fifo_tb;

  localparam int ISSUE_LATENCY = 6;

  logic        hclk = 1'b0;
  logic        oclk = 1'b0;
  logic        hrst_n = 1'b0;
  logic        fifo_rst_n = 1'b0;
  logic        readout_rst_n = 1'b0;
  realtime     hclk_half = 4.1667;
  realtime     oclk_half = 5.0;

  logic        write = 1'b0;
  logic [65:0] write_data = '0;
  logic        rewind = 1'b0;
  logic [3:0]  write_count;
  logic [3:0]  release_count;
  logic        read_offset;
  logic        read_valid;
  logic [65:0] read_data;
  logic        release_entry;
  logic        ro_ready = 1'b0;
  logic [31:0] ro_data;
  logic        ro_valid;
  logic        ro_last;
  logic        ro_line;

  logic [65:0] expected [$];
  logic [65:0] in_flight [$];
  int          due [$];
  logic [3:0]  reserve_count = '0;
  int unsigned sequence_number = 0;
  int unsigned hclk_cycle = 0;
  bit          issuing = 1'b0;
  int unsigned issue_percent = 100;
  int unsigned ready_percent = 100;
  bit          second_expected = 1'b0;
  bit          held = 1'b0;
  logic [33:0] held_beat;
  logic [65:0] head;
  bit          started = 1'b0;
  int unsigned bubbles = 0;
  int unsigned beats = 0;
  int unsigned errors = 0;

  drain_fifo dut (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .write         (write),
    .write_data    (write_data),
    .rewind        (rewind),
    .write_count   (write_count),
    .release_count (release_count),
    .oclk          (oclk),
    .orst_n        (fifo_rst_n),
    .read_offset   (read_offset),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .release_entry (release_entry)
  );

  readout u_readout (
    .oclk          (oclk),
    .orst_n        (readout_rst_n),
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

  always #(hclk_half) hclk = ~hclk;
  always #(oclk_half) oclk = ~oclk;

  function automatic logic [65:0] make_entry(int unsigned number);
    logic last;
    logic line;
    last = number % 7 == 6;
    line = last & number[3];
    return {line, last, 16'($urandom), 16'(number), 16'($urandom), 16'(number)};
  endfunction

  // writer as the drain sweeps: an entry is reserved against the released count and written
  // a fixed number of cycles later
  always @(negedge hclk) begin
    hclk_cycle++;
    write <= 1'b0;
    if (due.size() > 0 && due[0] == hclk_cycle) begin
      void'(due.pop_front());
      write <= 1'b1;
      write_data <= in_flight[0];
      expected.push_back(in_flight.pop_front());
    end
    if (issuing && hrst_n && 4'(reserve_count - release_count) < 4'd8 &&
        $urandom_range(99) < issue_percent) begin
      in_flight.push_back(make_entry(sequence_number));
      due.push_back(hclk_cycle + ISSUE_LATENCY);
      sequence_number++;
      reserve_count <= reserve_count + 4'd1;
    end
  end

  always @(negedge oclk) begin
    ro_ready <= $urandom_range(99) < ready_percent;
  end

  // stream checks at each oclk edge, on the values held through the cycle before it
  always @(posedge oclk) begin
    if (held && readout_rst_n) begin
      if (!ro_valid || {ro_line, ro_last, ro_data} !== held_beat) begin
        errors++;
        $display("error: beat changed before it was accepted");
      end
    end
    held = readout_rst_n && ro_valid && !ro_ready;
    held_beat = {ro_line, ro_last, ro_data};

    if (started && !ro_valid && expected.size() + in_flight.size() != 0) begin
      bubbles++;
    end
    if (ro_valid && ro_ready && readout_rst_n) begin
      started = 1'b1;
      beats++;
      if (expected.size() == 0) begin
        errors++;
        $display("error: beat %h with nothing written", ro_data);
      end else if (!second_expected) begin
        head = expected[0];
        if (ro_data !== head[31:0] || ro_last !== 1'b0 || ro_line !== 1'b0) begin
          errors++;
          $display("error: beat 0 %h %b %b, expected %h", ro_data, ro_last, ro_line, head[31:0]);
        end
        second_expected = 1'b1;
      end else begin
        head = expected[0];
        if (ro_data !== head[63:32] || ro_last !== head[64] || ro_line !== head[65]) begin
          errors++;
          $display("error: beat 1 %h %b %b, expected %h", ro_data, ro_last, ro_line, head[65:32]);
        end
        void'(expected.pop_front());
        second_expected = 1'b0;
      end
    end
  end

  task automatic drain_all();
    issuing = 1'b0;
    ready_percent = 100;
    while (due.size() != 0) @(posedge hclk);
    while (expected.size() != 0) @(posedge oclk);
    repeat (4) @(posedge oclk);
  endtask

  task automatic run(string name, realtime hclk_period, realtime oclk_period, int unsigned entries,
                     int unsigned issue_rate, int unsigned ready_rate);
    int unsigned errors_before;
    int unsigned beats_before;
    errors_before = errors;
    beats_before = beats;
    hclk_half = hclk_period / 2;
    oclk_half = oclk_period / 2;
    issue_percent = issue_rate;
    ready_percent = ready_rate;
    issuing = 1'b1;
    wait (sequence_number >= entries);
    drain_all();
    if (beats - beats_before == 0) begin
      errors++;
      $display("error: no beats received");
    end
    if (errors == errors_before) begin
      $display("PASS %s: hclk %0.3f ns, oclk %0.3f ns, %0d beats", name, hclk_period, oclk_period,
               beats - beats_before);
    end else begin
      $display("FAIL %s: hclk %0.3f ns, oclk %0.3f ns, %0d errors", name, hclk_period, oclk_period,
               errors - errors_before);
    end
  endtask

  initial begin
    int unsigned errors_before;
    int unsigned target;
    int unsigned gaps;
    realtime     hclk_period;
    realtime     oclk_period;

    repeat (3) @(posedge oclk);
    fifo_rst_n = 1'b1;
    readout_rst_n = 1'b1;
    @(negedge hclk);
    hrst_n = 1'b1;

    // sustained stream at the nominal clocks
    errors_before = errors;
    issue_percent = 100;
    ready_percent = 100;
    issuing = 1'b1;
    wait (beats >= 2);
    bubbles = 0;
    wait (sequence_number >= 2000);
    issuing = 1'b0;
    while (due.size() != 0) @(posedge hclk);
    while (expected.size() != 0) @(posedge oclk);
    gaps = bubbles;
    if (gaps != 0) begin
      errors++;
      $display("error: %0d cycles without a beat in a sustained stream", gaps);
    end
    repeat (4) @(posedge oclk);
    started = 1'b0;
    if (errors == errors_before) begin
      $display("PASS sustained stream at 120/100 MHz without gaps");
    end else begin
      $display("FAIL sustained stream at 120/100 MHz (%0d errors)", errors - errors_before);
    end

    // random clock ratios, random writes and random ready
    target = sequence_number;
    for (int trial = 0; trial < 12; trial++) begin
      hclk_period = 4.0 + $urandom_range(16000) / 1000.0;
      oclk_period = 4.0 + $urandom_range(16000) / 1000.0;
      target += 600;
      run($sformatf("random ratio %0d", trial), hclk_period, oclk_period, target,
          $urandom_range(100, 20), $urandom_range(100, 20));
    end

    // readout stopped with entries queued, then the write side rewound
    errors_before = errors;
    hclk_half = 4.1667;
    oclk_half = 5.0;
    ready_percent = 30;
    issuing = 1'b1;
    target = sequence_number + 300;
    wait (sequence_number >= target);
    @(negedge oclk);
    readout_rst_n = 1'b0;
    issuing = 1'b0;
    while (due.size() != 0) @(posedge hclk);
    repeat (3) @(negedge hclk);
    if (write_count == release_count) begin
      errors++;
      $display("error: nothing left to drop at the rewind");
    end
    @(negedge hclk);
    rewind = 1'b1;
    @(negedge hclk);
    rewind = 1'b0;
    expected.delete();
    second_expected = 1'b0;
    reserve_count = release_count;
    if (write_count != release_count) begin
      errors++;
      $display("error: write count %0d after the rewind, released %0d", write_count, release_count);
    end
    repeat (4) @(negedge hclk);
    @(negedge oclk);
    readout_rst_n = 1'b1;
    repeat (20) @(posedge oclk);
    if (ro_valid) begin
      errors++;
      $display("error: beat after the rewind with nothing written");
    end
    target = sequence_number + 500;
    run("after rewind", 25.0 / 3, 10.0, target, 80, 70);
    if (errors == errors_before) begin
      $display("PASS rewind drops the queued entries");
    end else begin
      $display("FAIL rewind (%0d errors)", errors - errors_before);
    end

    if (errors != 0 || beats == 0) begin
      $display("FAIL drain_fifo_tb: %0d errors, %0d beats", errors, beats);
      $fatal(1, "FAIL");
    end
    $display("PASS drain_fifo_tb: %0d beats", beats);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL timeout");
    $fatal(1, "FAIL timeout");
  end

endmodule
