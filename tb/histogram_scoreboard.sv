module histogram_scoreboard
  import tcspc_bench_pkg::*;
();

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAGE_CLOSED = 0;
  localparam int PAGE_RECEIVED = 1;
  localparam int PAGE_ABORTED = 2;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  conversion_t conversions [$];

  longint epoch_start [$];
  longint epoch_end [$];
  int epoch_drops [$];
  bit epoch_drops_known [$];

  int page_epoch [$];
  longint page_marker [$];
  longint page_first [$];
  int page_line [$];
  int page_state [$];
  int page_slot [$];

  int received [];
  bit received_line [$];
  int received_count;

  int mismatch_count;
  int bins_checked;

  initial begin
    received_count = 0;
    mismatch_count = 0;
    bins_checked = 0;
  end

  function automatic int current_epoch();
    return epoch_start.size() - 1;
  endfunction

  function automatic void start_epoch(longint moment_ps);
    epoch_start.push_back(moment_ps);
    epoch_end.push_back(NEVER);
    for (int c = 0; c < CHANNELS; c++) begin
      epoch_drops.push_back(0);
    end
    epoch_drops_known.push_back(1'b0);
  endfunction

  function automatic void end_epoch(longint assert_ps);
    if (epoch_start.size() > 0) begin
      epoch_end[current_epoch()] = assert_ps;
    end
  endfunction

  function automatic void set_drops(int channel, int drops);
    epoch_drops[current_epoch() * CHANNELS + channel] = drops;
    epoch_drops_known[current_epoch()] = 1'b1;
  endfunction

  function automatic void add_conversion(longint sample_ps, int latency_ps, int channel, int bin_first, int bin_second);
    conversion_t entry;
    if (epoch_start.size() == 0 || (bin_first < 0 && bin_second < 0)) begin
      return;
    end
    entry.sample_ps = sample_ps;
    entry.latency_ps = latency_ps;
    entry.epoch = current_epoch();
    entry.channel = byte'(channel);
    entry.bin_first = shortint'(bin_first);
    entry.bin_second = shortint'(bin_second);
    conversions.push_back(entry);
  endfunction

  function automatic int close_page(longint marker_ps, int line);
    page_epoch.push_back(current_epoch());
    page_marker.push_back(marker_ps);
    page_first.push_back(NEVER);
    page_line.push_back(line);
    page_state.push_back(PAGE_CLOSED);
    page_slot.push_back(-1);
    return page_epoch.size() - 1;
  endfunction

  function automatic void set_line(int page, int line);
    page_line[page] = line;
  endfunction

  function automatic int oldest_open_page();
    for (int k = 0; k < page_epoch.size(); k++) begin
      if (page_epoch[k] == current_epoch() && page_state[k] == PAGE_CLOSED) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int pages_closed();
    int count;
    count = 0;
    for (int k = 0; k < page_epoch.size(); k++) begin
      if (page_epoch[k] == current_epoch()) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pages_waiting();
    int count;
    count = 0;
    for (int k = 0; k < page_epoch.size(); k++) begin
      if (page_epoch[k] == current_epoch() && page_state[k] == PAGE_CLOSED) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int receive_page(int counts [PAGE_BINS], bit line, longint first_ps);
    int page;
    page = oldest_open_page();
    if (page < 0) begin
      fail("a page arrived on the stream that no pixel marker closed");
      return -1;
    end
    page_state[page] = PAGE_RECEIVED;
    page_first[page] = first_ps;
    page_slot[page] = received_count;
    received = new [(received_count + 1) * PAGE_BINS] (received);
    for (int k = 0; k < PAGE_BINS; k++) begin
      received[received_count * PAGE_BINS + k] = counts[k];
    end
    received_line.push_back(line);
    received_count++;
    return page;
  endfunction

  function automatic int abort_page(longint first_ps);
    int page;
    page = oldest_open_page();
    if (page >= 0) begin
      page_state[page] = PAGE_ABORTED;
      page_first[page] = first_ps;
    end
    return page;
  endfunction

  function automatic longint page_total(int page);
    longint total;
    total = 0;
    if (page_slot[page] >= 0) begin
      for (int k = 0; k < PAGE_BINS; k++) begin
        total += received[page_slot[page] * PAGE_BINS + k];
      end
    end
    return total;
  endfunction

  function automatic bit page_received(int page);
    return page >= 0 && page < page_slot.size() && page_slot[page] >= 0;
  endfunction

  function automatic int received_bin(int page, int channel, int bin);
    return received[page_slot[page] * PAGE_BINS + channel * BINS + bin];
  endfunction

  function automatic void report(string message);
    mismatch_count++;
    if (mismatch_count <= 20) begin
      fail(message);
    end
  endfunction

  // every epoch: each received page bin by bin, and sums over runs of consecutive received pages
  function automatic void check_all();
    for (int epoch = 0; epoch < epoch_start.size(); epoch++) begin
      check_epoch(epoch);
    end
    $display("scoreboard: %0d conversions, %0d pages received, %0d bins checked", conversions.size(), received_count, bins_checked);
  endfunction

  function automatic void check_epoch(int epoch);
    int pages [$];
    longint bound [$];
    int run_of [$];
    int run_first [$];
    int run_last [$];
    int lowest [];
    int highest [];
    int certain [];
    int possible [];
    int channel_certain [];
    int channel_possible [];
    int page_count;
    int run_count;
    bit whole;

    for (int k = 0; k < page_epoch.size(); k++) begin
      if (page_epoch[k] == epoch) begin
        pages.push_back(k);
      end
    end
    page_count = pages.size();

    // the swap of page k happens after its marker and before the first beat of page k or a later page
    for (int k = 0; k < page_count; k++) begin
      bound.push_back(NEVER);
    end
    for (int k = page_count - 1; k >= 0; k--) begin
      longint value;
      value = page_first[pages[k]];
      if (k + 1 < page_count && bound[k + 1] < value) begin
        value = bound[k + 1];
      end
      bound[k] = value;
    end

    run_count = 0;
    for (int k = 0; k < page_count; k++) begin
      if (page_state[pages[k]] == PAGE_RECEIVED) begin
        if (k == 0 || page_state[pages[k - 1]] != PAGE_RECEIVED) begin
          run_first.push_back(k);
          run_last.push_back(k);
          run_count++;
        end else begin
          run_last[run_count - 1] = k;
        end
        run_of.push_back(run_count - 1);
      end else begin
        run_of.push_back(-1);
      end
    end

    lowest = new [page_count * PAGE_BINS];
    highest = new [page_count * PAGE_BINS];
    certain = new [run_count * PAGE_BINS];
    possible = new [run_count * PAGE_BINS];
    channel_certain = new [CHANNELS];
    channel_possible = new [CHANNELS];
    foreach (lowest[k]) begin
      lowest[k] = 0;
      highest[k] = 0;
    end
    foreach (certain[k]) begin
      certain[k] = 0;
      possible[k] = 0;
    end
    foreach (channel_certain[k]) begin
      channel_certain[k] = 0;
      channel_possible[k] = 0;
    end
    whole = (run_count == 1) && (run_first[0] == 0) && (run_last[0] == page_count - 1);

    foreach (conversions[index]) begin
      conversion_t entry;
      int first_page;
      int last_page;
      int bin_list [2];
      int bin_total;
      bit exact;
      int channel;
      entry = conversions[index];
      if (entry.epoch != epoch || entry.sample_ps < epoch_start[epoch] || entry.sample_ps >= epoch_end[epoch]) begin
        continue;
      end
      channel = int'(entry.channel);
      first_page = 0;
      last_page = 0;
      for (int k = 0; k < page_count; k++) begin
        if (bound[k] <= entry.sample_ps) begin
          first_page = k + 1;
        end
        if (page_marker[pages[k]] < entry.sample_ps + entry.latency_ps) begin
          last_page = k + 1;
        end
      end
      bin_total = 0;
      if (entry.bin_first >= 0) begin
        bin_list[bin_total] = int'(entry.bin_first);
        bin_total++;
      end
      if (entry.bin_second >= 0 && entry.bin_second != entry.bin_first) begin
        bin_list[bin_total] = int'(entry.bin_second);
        bin_total++;
      end
      exact = (bin_total == 1) && (entry.bin_first == entry.bin_second);

      for (int k = first_page; k <= last_page && k < page_count; k++) begin
        for (int n = 0; n < bin_total; n++) begin
          highest[k * PAGE_BINS + channel * BINS + bin_list[n]]++;
        end
      end
      if (exact && first_page == last_page && first_page < page_count) begin
        lowest[first_page * PAGE_BINS + channel * BINS + bin_list[0]]++;
      end

      for (int run = 0; run < run_count; run++) begin
        if (last_page < run_first[run] || first_page > run_last[run]) begin
          continue;
        end
        for (int n = 0; n < bin_total; n++) begin
          possible[run * PAGE_BINS + channel * BINS + bin_list[n]]++;
        end
        if (exact && first_page >= run_first[run] && last_page <= run_last[run]) begin
          certain[run * PAGE_BINS + channel * BINS + bin_list[0]]++;
        end
      end

      if (whole) begin
        channel_possible[channel]++;
        if (exact && last_page < page_count) begin
          channel_certain[channel]++;
        end
      end
    end

    // page by page
    for (int k = 0; k < page_count; k++) begin
      int page;
      page = pages[k];
      if (page_state[page] != PAGE_RECEIVED) begin
        continue;
      end
      if (page_line[page] >= 0 && received_line[page_slot[page]] != page_line[page][0]) begin
        report($sformatf("page %0d of epoch %0d ends with ro_line %b, expected %0d", k, epoch, received_line[page_slot[page]], page_line[page]));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int b = 0; b < BINS; b++) begin
          int seen;
          int low;
          int high;
          seen = received_bin(page, c, b);
          low = lowest[k * PAGE_BINS + c * BINS + b] - epoch_drops[epoch * CHANNELS + c];
          high = highest[k * PAGE_BINS + c * BINS + b];
          if (low < 0) begin
            low = 0;
          end
          if (low > SATURATED) begin
            low = SATURATED;
          end
          if (high > SATURATED) begin
            high = SATURATED;
          end
          bins_checked++;
          if (seen < low || seen > high) begin
            report($sformatf("page %0d of epoch %0d, channel %0d bin %0d: read %0d, expected %0d to %0d", k, epoch, c, b, seen, low, high));
          end
        end
      end
    end

    // sums over each run of received pages
    for (int run = 0; run < run_count; run++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int b = 0; b < BINS; b++) begin
          int seen;
          int low;
          int high;
          seen = 0;
          for (int k = run_first[run]; k <= run_last[run]; k++) begin
            seen += received_bin(pages[k], c, b);
          end
          high = possible[run * PAGE_BINS + c * BINS + b];
          low = certain[run * PAGE_BINS + c * BINS + b] - epoch_drops[epoch * CHANNELS + c];
          if (high >= SATURATED) begin
            continue;
          end
          if (seen < low || seen > high) begin
            report($sformatf("pages %0d to %0d of epoch %0d, channel %0d bin %0d: sum %0d, expected %0d to %0d", run_first[run], run_last[run], epoch, c, b, seen, low, high));
          end
        end
      end
    end

    // with every page received, each accepted conversion is either counted or dropped
    if (whole && epoch_drops_known[epoch]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        longint seen;
        int drops;
        bit saturated;
        seen = 0;
        saturated = 1'b0;
        for (int k = 0; k < page_count; k++) begin
          for (int b = 0; b < BINS; b++) begin
            seen += received_bin(pages[k], c, b);
            saturated = saturated | (received_bin(pages[k], c, b) == SATURATED);
          end
        end
        drops = epoch_drops[epoch * CHANNELS + c];
        if (!saturated && drops < SATURATED && (seen + drops < channel_certain[c] || seen + drops > channel_possible[c])) begin
          report($sformatf("channel %0d of epoch %0d: %0d counted and %0d dropped, expected %0d to %0d conversions", c, epoch, seen, drops, channel_certain[c], channel_possible[c]));
        end
      end
    end
  endfunction

endmodule
