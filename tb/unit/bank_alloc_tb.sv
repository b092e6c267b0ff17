`timescale 1ns / 1ps

module bank_alloc_tb #(
  parameter int DEPTH = 2
);

  logic         hclk = 1'b0;
  logic         hrst_n = 1'b0;
  logic [31:0]  head_valid = '0;
  logic [223:0] head_bin = '0;
  logic [63:0]  fill_map = 64'hE4E4_E4E4_E4E4_E4E4;
  logic         fill_page = 1'b0;
  logic [31:0]  grant [4];
  logic         bk_valid [4];
  logic [9:0]   bk_addr [4];
  logic         bk_page [4];

  logic [31:0]  expected_grant [4];
  logic         expected_valid [4];
  logic [9:0]   expected_addr [4];
  logic         expected_page;
  int               last_grant [4];
  int               grants_seen [32];
  int unsigned      errors = 0;
  int unsigned      checked_cycles = 0;

  logic [31:0]  request [4];
  logic [159:0] head_group;

  for (genvar channel = 0; channel < 32; channel++) begin : g_head
    assign head_group[5*channel +: 5] = head_bin[7*channel+2 +: 5];
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 32; channel++) begin
        request[bank][channel] = head_valid[channel] && bank_of(channel) == bank;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_alloc dut (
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

  // allocation loop: queues and allocators together
  logic [31:0]  loop_ev_valid = '0;
  logic [6:0]   loop_ev_bin [32];
  logic [63:0]  map_next = 64'hE4E4_E4E4_E4E4_E4E4;
  logic [63:0]  map_now = 64'hE4E4_E4E4_E4E4_E4E4;
  logic [3:0]   loop_head_request [32];
  logic [159:0] loop_head_group;
  logic [31:0]  loop_request [4];
  logic [31:0]  loop_grant [4];
  logic [31:0]  loop_pop;
  logic [31:0]  loop_drop;
  logic         loop_bk_valid [4];
  logic [9:0]   loop_bk_addr [4];
  logic         loop_bk_page [4];
  logic [6:0]   window_low [32];
  logic [6:0]   window_high [32];

  logic [6:0]   queue_model [32][DEPTH];
  int           queue_size [32];
  logic [31:0]  drop_expected = '0;
  logic         addr_valid_expected [4];
  logic [9:0]   addr_expected [4];
  bit           loop_checking = 1'b0;
  int unsigned  loop_granted = 0;
  int unsigned  loop_dropped = 0;
  int unsigned  loop_accepted = 0;

  for (genvar channel = 0; channel < 32; channel++) begin : g_queue
    channel_queue #(
      .QUEUE_DEPTH (DEPTH)
    ) u_queue (
      .hclk         (hclk),
      .hrst_n       (hrst_n),
      .ev_valid     (loop_ev_valid[channel]),
      .ev_bin       (loop_ev_bin[channel]),
      .window_low   (window_low[channel]),
      .window_high  (window_high[channel]),
      .map_next     (map_next[2*channel +: 2]),
      .head_request (loop_head_request[channel]),
      .head_group   (loop_head_group[5*channel +: 5]),
      .pop          (loop_pop[channel]),
      .drop_pulse   (loop_drop[channel])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 32; channel++) begin
        loop_request[bank][channel] = loop_head_request[channel][bank];
      end
    end
    loop_pop = loop_grant[0] | loop_grant[1] | loop_grant[2] | loop_grant[3];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_loop_bank
    bank_alloc u_alloc (
      .hclk       (hclk),
      .hrst_n     (hrst_n),
      .request    (loop_request[bank]),
      .head_group (loop_head_group),
      .fill_page  (1'b0),
      .grant      (loop_grant[bank]),
      .bk_valid   (loop_bk_valid[bank]),
      .bk_addr    (loop_bk_addr[bank]),
      .bk_page    (loop_bk_page[bank])
    );
  end

  // queue model, on the values held before each edge
  always @(posedge hclk) begin
    if (loop_checking) begin
      logic [31:0] full;
      logic [31:0] granted;

      for (int bank = 0; bank < 4; bank++) begin
        if (loop_bk_valid[bank] !== addr_valid_expected[bank] ||
            (addr_valid_expected[bank] && loop_bk_addr[bank] !== addr_expected[bank])) begin
          errors++;
          $display("error: loop bank %0d crossbar %b %h, expected %b %h", bank, loop_bk_valid[bank],
                   loop_bk_addr[bank], addr_valid_expected[bank], addr_expected[bank]);
        end
      end
      if (loop_drop !== drop_expected) begin
        errors++;
        $display("error: drop pulses %h, expected %h", loop_drop, drop_expected);
      end

      granted = '0;
      for (int channel = 0; channel < 32; channel++) begin
        full[channel] = queue_size[channel] == DEPTH;
      end
      for (int bank = 0; bank < 4; bank++) begin
        addr_valid_expected[bank] = 1'b0;
        if ($countones(loop_grant[bank]) > 1) begin
          errors++;
          $display("error: loop bank %0d grants %h", bank, loop_grant[bank]);
        end
        if ((granted & loop_grant[bank]) != '0) begin
          errors++;
          $display("error: loop channel granted by two banks");
        end
        granted |= loop_grant[bank];
        for (int channel = 0; channel < 32; channel++) begin
          if (loop_grant[bank][channel]) begin
            if (queue_size[channel] == 0) begin
              errors++;
              $display("error: loop channel %0d granted while empty", channel);
            end else begin
              logic [6:0] bin;
              bin = queue_model[channel][0];
              for (int index = 1; index < DEPTH; index++) begin
                queue_model[channel][index-1] = queue_model[channel][index];
              end
              queue_size[channel]--;
              if ((int'(bin[1:0]) + int'(map_now[2*channel +: 2])) % 4 != bank) begin
                errors++;
                $display("error: loop channel %0d bin %0d granted by bank %0d", channel, bin, bank);
              end
              addr_valid_expected[bank] = 1'b1;
              addr_expected[bank] = {5'(channel), bin[6:2]};
              loop_granted++;
            end
          end
        end
      end

      for (int bank = 0; bank < 4; bank++) begin
        logic any;
        any = 1'b0;
        for (int channel = 0; channel < 32; channel++) begin
          if (queue_size[channel] != 0 && !granted[channel]) begin
            logic [6:0] head;
            head = queue_model[channel][0];
            if ((int'(head[1:0]) + int'(map_now[2*channel +: 2])) % 4 == bank) begin
              any = 1'b1;
            end
          end
        end
        if (any && loop_grant[bank] == '0) begin
          errors++;
          $display("error: loop bank %0d idle with a request waiting", bank);
        end
      end

      for (int channel = 0; channel < 32; channel++) begin
        drop_expected[channel] = 1'b0;
        if (loop_ev_valid[channel] && loop_ev_bin[channel] >= window_low[channel] &&
            loop_ev_bin[channel] <= window_high[channel]) begin
          if (full[channel]) begin
            drop_expected[channel] = 1'b1;
            loop_dropped++;
          end else begin
            queue_model[channel][queue_size[channel]] = loop_ev_bin[channel];
            queue_size[channel]++;
            loop_accepted++;
          end
        end
      end
    end
    map_now <= map_next;
  end

  task automatic loop_traffic(int cycles, int percent, int bin_limit, int map_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge hclk);
      for (int channel = 0; channel < 32; channel++) begin
        loop_ev_valid[channel] = $urandom_range(99) < percent;
        loop_ev_bin[channel] = 7'($urandom_range(bin_limit));
      end
      if ($urandom_range(99) < map_percent) begin
        map_next = {$urandom, $urandom};
      end
    end
    @(negedge hclk);
    loop_ev_valid = '0;
  endtask

  always #4 hclk = ~hclk;

  function automatic int bank_of(int channel);
    return (int'(head_bin[7*channel +: 2]) + int'(fill_map[2*channel +: 2])) % 4;
  endfunction

  // reference round robin, starting after the last grant
  task automatic predict();
    for (int bank = 0; bank < 4; bank++) begin
      expected_grant[bank] = '0;
      for (int step = 1; step <= 32; step++) begin
        int channel;
        channel = (last_grant[bank] + step) % 32;
        if (head_valid[channel] && bank_of(channel) == bank && expected_grant[bank] == '0) begin
          expected_grant[bank][channel] = 1'b1;
        end
      end
    end
  endtask

  // inputs settle after the falling edge, grants are checked before the rising edge
  task automatic check_cycle();
    predict();
    #3;
    for (int bank = 0; bank < 4; bank++) begin
      if (grant[bank] !== expected_grant[bank]) begin
        errors++;
        $display("error: bank %0d grant %h, expected %h", bank, grant[bank], expected_grant[bank]);
      end
      if ($countones(grant[bank]) > 1) begin
        errors++;
        $display("error: bank %0d grants %0d channels", bank, $countones(grant[bank]));
      end
      for (int other = bank + 1; other < 4; other++) begin
        if ((grant[bank] & grant[other]) != '0) begin
          errors++;
          $display("error: banks %0d and %0d grant one channel", bank, other);
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      expected_valid[bank] = 1'b0;
      expected_addr[bank] = '0;
      for (int channel = 0; channel < 32; channel++) begin
        if (expected_grant[bank][channel]) begin
          expected_valid[bank] = 1'b1;
          expected_addr[bank] = {5'(channel), head_bin[7*channel+2 +: 5]};
          last_grant[bank] = channel;
          grants_seen[channel]++;
        end
      end
    end
    expected_page = fill_page;

    @(posedge hclk);
    #1;
    checked_cycles++;
    for (int bank = 0; bank < 4; bank++) begin
      if (bk_valid[bank] !== expected_valid[bank] || bk_page[bank] !== expected_page ||
          (expected_valid[bank] && bk_addr[bank] !== expected_addr[bank])) begin
        errors++;
        $display("error: bank %0d crossbar %b %h %b, expected %b %h %b", bank, bk_valid[bank],
                 bk_addr[bank], bk_page[bank], expected_valid[bank], expected_addr[bank], expected_page);
      end
    end
  endtask

  task automatic drive(logic [31:0] valid, logic [223:0] heads, logic [63:0] map, logic page);
    @(negedge hclk);
    head_valid = valid;
    head_bin = heads;
    fill_map = map;
    fill_page = page;
    check_cycle();
  endtask

  function automatic logic [223:0] random_bins();
    logic [223:0] heads;
    for (int channel = 0; channel < 32; channel++) begin
      heads[7*channel +: 7] = 7'($urandom);
    end
    return heads;
  endfunction

  function automatic logic [63:0] random_map();
    return {$urandom, $urandom};
  endfunction

  task automatic report(string name, int unsigned errors_before);
    if (errors == errors_before) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  initial begin
    int unsigned errors_before;
    logic [223:0] heads;
    logic [63:0]  map;

    for (int bank = 0; bank < 4; bank++) begin
      last_grant[bank] = 31;
    end
    repeat (3) @(posedge hclk);
    #1;
    hrst_n = 1'b1;

    // every channel on one bank: each is served once in every 32 grants
    errors_before = errors;
    heads = '0;
    map = '0;
    for (int channel = 0; channel < 32; channel++) begin
      heads[7*channel +: 7] = 7'(4 * channel);
    end
    for (int round = 0; round < 4; round++) begin
      for (int channel = 0; channel < 32; channel++) begin
        grants_seen[channel] = 0;
      end
      for (int cycle = 0; cycle < 32; cycle++) begin
        drive('1, heads, map, 1'b0);
      end
      for (int channel = 0; channel < 32; channel++) begin
        if (grants_seen[channel] != 1) begin
          errors++;
          $display("error: channel %0d granted %0d times in 32 cycles", channel, grants_seen[channel]);
        end
      end
    end
    report("one bank, round robin over 32 channels", errors_before);

    // a sparse set of requesters: each waits at most for the others
    errors_before = errors;
    for (int trial = 0; trial < 50; trial++) begin
      logic [31:0] requesters;
      int          count;
      requesters = $urandom;
      count = $countones(requesters);
      for (int channel = 0; channel < 32; channel++) begin
        grants_seen[channel] = 0;
      end
      for (int cycle = 0; cycle < count; cycle++) begin
        drive(requesters, heads, map, 1'b1);
      end
      for (int channel = 0; channel < 32; channel++) begin
        if (requesters[channel] && grants_seen[channel] != 1) begin
          errors++;
          $display("error: channel %0d granted %0d times among %0d requesters", channel,
                   grants_seen[channel], count);
        end
      end
    end
    report("sparse requesters, one grant each per round", errors_before);

    // random heads, maps and pages against the reference
    errors_before = errors;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (cycle % 100 == 0) begin
        map = random_map();
      end
      drive($urandom & $urandom, random_bins(), map, 1'($urandom));
    end
    report("random heads and maps", errors_before);

    // all channels busy on random banks
    errors_before = errors;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      drive('1, random_bins(), random_map(), 1'($urandom));
    end
    report("all channels requesting", errors_before);

    // idle cycles keep the pointer
    errors_before = errors;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      if ($urandom_range(3) == 0) begin
        drive('0, random_bins(), map, 1'b0);
      end else begin
        drive($urandom, random_bins(), map, 1'b0);
      end
    end
    report("idle cycles", errors_before);

    // queues and allocators in a loop
    for (int channel = 0; channel < 32; channel++) begin
      window_low[channel] = 7'(channel % 3);
      window_high[channel] = 7'(127 - channel % 5);
      loop_ev_bin[channel] = 7'd0;
      queue_size[channel] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      addr_valid_expected[bank] = 1'b0;
    end
    @(negedge hclk);
    loop_checking = 1'b1;

    errors_before = errors;
    loop_traffic(20000, 10, 127, 1);
    repeat (40) @(negedge hclk);
    report("loop, spread traffic with map changes", errors_before);

    errors_before = errors;
    loop_traffic(5000, 30, 3, 2);
    repeat (200) @(negedge hclk);
    report("loop, bins 0 to 3 with map changes, queues full", errors_before);

    errors_before = errors;
    map_next = '0;
    loop_traffic(3000, 60, 0, 0);
    repeat (200) @(negedge hclk);
    report("loop, every channel on one bin", errors_before);

    for (int channel = 0; channel < 32; channel++) begin
      if (queue_size[channel] != 0) begin
        errors++;
        $display("error: loop channel %0d still holds %0d events", channel, queue_size[channel]);
      end
    end
    if (loop_granted != loop_accepted || loop_dropped == 0) begin
      errors++;
      $display("error: loop accepted %0d, granted %0d, dropped %0d", loop_accepted, loop_granted, loop_dropped);
    end
    $display("loop: %0d events granted, %0d dropped", loop_granted, loop_dropped);

    if (errors != 0 || checked_cycles == 0) begin
      $display("FAIL bank_alloc_tb: %0d errors in %0d cycles", errors, checked_cycles);
      $fatal(1, "FAIL");
    end
    $display("PASS bank_alloc_tb: %0d cycles, queue depth %0d", checked_cycles, DEPTH);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL timeout");
    $fatal(1, "FAIL timeout");
  end

endmodule
