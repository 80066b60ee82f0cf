  // register settings in force
  int directed_width = 320;
  int directed_offset = 6400;
  logic [9:0] directed_mask = 10'h16E;
  int directed_frame_us = 1000;

  // the pass takes about 55 us under full traffic, so 80 us frames end without overrun; the resets and
  // bist runs use 1 us frames, so that the record of frame 0 follows every clear at once
  int run_frame_us = 80;
  localparam int CLEAR_CYCLES = 1024;

  function automatic int sector_pair(input int a, input int b);
    int low;
    int high;
    low = a < b ? a : b;
    high = a < b ? b : a;
    case (low)
      0: return high;
      1: return 3 + high;
      2: return 5 + high;
      default: return 9;
    endcase
  endfunction

  function automatic bit pair_enabled(input int a, input int b);
    return directed_mask[sector_pair(a, b)];
  endfunction

  task automatic directed_defaults();
    directed_width = 320;
    directed_offset = 6400;
    directed_mask = 10'h16E;
    directed_frame_us = 1000;
  endtask

  // spi clock edges
  realtime spi_last_rise = 0;

  always @(posedge spi_sclk) spi_last_rise = $realtime;

  // stamped traffic
  bit traffic_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int traffic_late [4] = '{0, 0, 0, 0};

  // offsets in LSB within the slot, by lane and slot modulo 4; they give two prompt and one delayed
  // coincidence every four slots and keep every other difference 64 LSB clear of both windows
  function automatic int traffic_offset(input int lane, input longint slot);
    case ({2'(lane), 2'(slot % 4)})
      4'h0: return 0;
      4'h1: return 4992;
      4'h2: return 4544;
      4'h3: return 1664;
      4'h4: return 128;
      4'h5: return 4224;
      4'h6: return 704;
      4'h7: return 960;
      4'h8: return 1920;
      4'h9: return 2752;
      4'hA: return 2560;
      4'hB: return 3456;
      4'hC: return 3200;
      4'hD: return 0;
      4'hE: return 2752;
      default: return 3072;
    endcase
  endfunction

  // packed crystals fill the lowest 64 addresses of every sector, so that the pass spends its first
  // thousand cycles forming rate records
  bit traffic_packed = 1'b0;

  function automatic logic [63:0] traffic_single(input int lane, input longint slot);
    logic [39:0] offset;
    logic [9:0] crystal;
    logic [9:0] energy;
    offset = 40'(traffic_offset(lane, slot)) - 40'(traffic_late[lane]) * 40'(SLOT_LSB);
    crystal = traffic_packed ? 10'(slot % 64) : 10'((slot % 16) * 64 + lane * 3);
    energy = 10'(random_below(1024));
    return {1'b0, 3'b000, crystal, energy, offset & TS_MASK};
  endfunction

  initial begin
    forever begin
      @(lane_slot_start);
      for (int l = 0; l < 4; l++)
        if (traffic_on[l] && lane_queue[l].size() == 0)
          lane_queue[l].push_back(traffic_single(l, lane_slot_count[l] + 1));
    end
  end

  task automatic traffic_start(input logic [3:0] lanes);
    @(lane_slot_start);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        lane_stamp[l] = 1'b1;
        traffic_on[l] = 1'b1;
        lane_queue[l].push_back(traffic_single(l, lane_slot_count[l] + 1));
      end
    end
  endtask

  task automatic traffic_stop(input logic [3:0] lanes);
    @(lane_slot_start);
    for (int l = 0; l < 4; l++)
      if (lanes[l]) traffic_on[l] = 1'b0;
  endtask

  // singles that a reset may have lost, and those that it surely lost
  realtime doubt_from [$];
  realtime doubt_lost [$];
  realtime doubt_to [$];
  logic [3:0] doubt_lanes [$];
  int doubt_segment [$];
  bit doubt_resolved [$];

  // a reset over SPI acts at the end of its 4 us write, so its doubt starts 2 us after the write does
  function automatic int doubt_open(input logic [3:0] lanes, input realtime from);
    doubt_from.push_back(from);
    doubt_lost.push_back(1.0e15);
    doubt_to.push_back(1.0e15);
    doubt_lanes.push_back(lanes);
    doubt_segment.push_back(-1);
    doubt_resolved.push_back(1'b0);
    return doubt_from.size() - 1;
  endfunction

  localparam int SENT_SURE = 0;
  localparam int SENT_DOUBTFUL = 1;
  localparam int SENT_LOST = 2;

  function automatic int sent_state(input int lane, input realtime sent);
    int state;
    state = SENT_SURE;
    for (int k = 0; k < doubt_from.size(); k++) begin
      if (!doubt_lanes[k][lane] || sent < doubt_from[k] || sent >= doubt_to[k]) continue;
      if (doubt_resolved[k] && sent >= doubt_lost[k]) return SENT_LOST;
      state = SENT_DOUBTFUL;
    end
    return state;
  endfunction

  // record segments between clears
  int segment_first [$];
  realtime segment_release [$];
  int segment_frame_us [$];

  task automatic segment_begin(input realtime released, input int doubt);
    segment_first.push_back(rate_seen.size());
    segment_release.push_back(released);
    segment_frame_us.push_back(directed_frame_us);
    if (doubt >= 0) doubt_segment[doubt] = segment_first.size() - 1;
  endtask

  // send time of an item
  function automatic realtime item_sent_time(input logic [39:0] ts);
    realtime first;
    first = -1.0;
    for (int l = 0; l < 4; l++)
      for (int i = lane_sent[l].size() - 1; i >= 0; i--) begin
        if (lane_sent[l][i][39:0] == ts) begin
          if (first < 0 || lane_sent_time[l][i] < first) first = lane_sent_time[l][i];
          break;
        end
      end
    return first;
  endfunction

  // end of each clear
  task automatic resolve_segments();
    realtime first_slot;
    realtime low;
    realtime high;
    int index;
    for (int k = 0; k < doubt_from.size(); k++) begin
      if (doubt_segment[k] < 0 || doubt_resolved[k]) continue;
      index = segment_first[doubt_segment[k]];
      if (doubt_segment[k] + 1 < segment_first.size() && index >= segment_first[doubt_segment[k] + 1]) continue;
      if (index >= rate_seen.size() || rate_seen[index][63:62] != 2'd3) continue;
      first_slot = item_sent_time(rate_seen[index][39:0]);
      if (first_slot < 0) begin
        fail($sformatf("frame start %h after a clear matches no sent item", rate_seen[index][39:0]));
        continue;
      end
      doubt_to[k] = first_slot;
      doubt_resolved[k] = 1'b1;
      if (segment_release[doubt_segment[k]] > 0) begin
        low = segment_release[doubt_segment[k]] + CLEAR_CYCLES * period_ns;
        high = segment_release[doubt_segment[k]] + (CLEAR_CYCLES + 32) * period_ns + 80.0;
        if (first_slot < low || first_slot > high)
          fail($sformatf("first item taken %0.1f ns after the reset ended, expected %0.1f to %0.1f",
                         first_slot - segment_release[doubt_segment[k]], low - segment_release[doubt_segment[k]],
                         high - segment_release[doubt_segment[k]]));
      end
    end
  endtask

  // expected singles and coincidences
  logic [39:0] expected_ts [$];
  int expected_lane [$];
  logic [9:0] expected_crystal [$];
  bit expected_sure [$];
  int match_arrival [$];
  int match_entry [$];
  bit match_delayed [$];

  task automatic build_expectation();
    int position [4];
    int best;
    int state;
    logic [39:0] difference;
    logic [63:0] item;
    resolve_segments();
    expected_ts.delete();
    expected_lane.delete();
    expected_crystal.delete();
    expected_sure.delete();
    match_arrival.delete();
    match_entry.delete();
    match_delayed.delete();
    for (int l = 0; l < 4; l++) position[l] = 0;

    forever begin
      for (int l = 0; l < 4; l++)
        while (position[l] < lane_sent[l].size() && lane_sent[l][position[l]][63]) position[l]++;
      best = -1;
      for (int l = 0; l < 4; l++) begin
        if (position[l] >= lane_sent[l].size()) continue;
        if (best < 0 || ts_before(lane_sent[l][position[l]][39:0], lane_sent[best][position[best]][39:0])) best = l;
      end
      if (best < 0) break;
      item = lane_sent[best][position[best]];
      state = sent_state(best, lane_sent_time[best][position[best]]);
      position[best]++;
      if (state == SENT_LOST) continue;
      expected_ts.push_back(item[39:0]);
      expected_lane.push_back(best);
      expected_crystal.push_back(item[59:50]);
      expected_sure.push_back(state == SENT_SURE);
    end

    for (int i = 0; i < expected_ts.size(); i++) begin
      for (int j = i - 1; j >= 0; j--) begin
        difference = (expected_ts[i] - expected_ts[j]) & TS_MASK;
        if (difference >= 40'(directed_offset + directed_width) && difference >= 40'(directed_width)) break;
        if (expected_lane[i] == expected_lane[j] || !pair_enabled(expected_lane[i], expected_lane[j])) continue;
        if (difference < 40'(directed_width)) begin
          match_arrival.push_back(i);
          match_entry.push_back(j);
          match_delayed.push_back(1'b0);
        end
        if (difference >= 40'(directed_offset) && difference < 40'(directed_offset + directed_width)) begin
          match_arrival.push_back(i);
          match_entry.push_back(j);
          match_delayed.push_back(1'b1);
        end
      end
    end
  endtask

  function automatic logic [63:0] match_record(input int m);
    int a;
    int e;
    logic [39:0] difference;
    a = match_arrival[m];
    e = match_entry[m];
    difference = (expected_ts[a] - expected_ts[e]) & TS_MASK;
    if (match_delayed[m]) difference = difference - 40'(directed_offset);
    return {match_delayed[m] ? 2'd1 : 2'd0, 2'(expected_lane[a]), expected_crystal[a], 2'(expected_lane[e]),
            expected_crystal[e], difference[15:0], expected_ts[a][39:18]};
  endfunction

  // pair record check
  task automatic check_pairs(input int first);
    int possible [logic [63:0]];
    int needed [logic [63:0]];
    int seen [logic [63:0]];
    logic [63:0] word;
    int bad;
    int missing;
    bad = 0;
    missing = 0;
    for (int m = 0; m < match_arrival.size(); m++) begin
      word = match_record(m);
      if (possible.exists(word)) possible[word]++;
      else possible[word] = 1;
      if (expected_sure[match_arrival[m]] && expected_sure[match_entry[m]]) begin
        if (needed.exists(word)) needed[word]++;
        else needed[word] = 1;
      end
    end
    for (int k = first; k < pair_seen.size(); k++) begin
      word = pair_seen[k];
      if (seen.exists(word)) seen[word]++;
      else seen[word] = 1;
      if (!possible.exists(word) || seen[word] > possible[word]) begin
        bad++;
        if (bad <= 5) fail($sformatf("pair record %h at %0.1f ns comes from no sent pair, or comes twice",
                                     word, pair_seen_time[k]));
      end
      if (k > first && word[21:0] < pair_seen[k - 1][21:0])
        fail($sformatf("pair record %h is older than the one before it", word));
    end
    foreach (needed[w]) begin
      if (!seen.exists(w) || seen[w] < needed[w]) begin
        missing++;
        if (missing <= 5) fail($sformatf("pair record %h is missing", w));
      end
    end
    if (bad > 5 || missing > 5) fail($sformatf("%0d unexpected and %0d missing pair records in all", bad, missing));
    $display("pair records: %0d seen, %0d required, %0d possible", pair_seen.size() - first, needed.size(),
             possible.size());
  endtask

  // expected counts of one frame
  int frame_singles [4096];
  int frame_delayed [4096];
  longint frame_sector [4];
  longint frame_pair [10];

  function automatic bit in_frame(input logic [39:0] ts, input logic [39:0] start, input logic [39:0] length);
    return ((ts - start) & TS_MASK) < length;
  endfunction

  function automatic bit frame_sure(input logic [39:0] start, input logic [39:0] length);
    logic [39:0] guard;
    guard = 40'(directed_offset + directed_width);
    for (int i = 0; i < expected_ts.size(); i++)
      if (!expected_sure[i] && in_frame(expected_ts[i], (start - guard) & TS_MASK, length + guard)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic frame_counts(input logic [39:0] start, input logic [39:0] length);
    int key;
    int pair;
    for (int k = 0; k < 4096; k++) begin
      frame_singles[k] = 0;
      frame_delayed[k] = 0;
    end
    for (int s = 0; s < 4; s++) frame_sector[s] = 0;
    for (int p = 0; p < 10; p++) frame_pair[p] = 0;
    for (int i = 0; i < expected_ts.size(); i++) begin
      if (!in_frame(expected_ts[i], start, length)) continue;
      key = expected_lane[i] * 1024 + int'(expected_crystal[i]);
      if (frame_singles[key] < 65535) frame_singles[key]++;
      if (frame_sector[expected_lane[i]] < 33554431) frame_sector[expected_lane[i]]++;
    end
    for (int m = 0; m < match_arrival.size(); m++) begin
      if (!match_delayed[m] || !in_frame(expected_ts[match_arrival[m]], start, length)) continue;
      key = expected_lane[match_arrival[m]] * 1024 + int'(expected_crystal[match_arrival[m]]);
      if (frame_delayed[key] < 65535) frame_delayed[key]++;
      key = expected_lane[match_entry[m]] * 1024 + int'(expected_crystal[match_entry[m]]);
      if (frame_delayed[key] < 65535) frame_delayed[key]++;
      pair = sector_pair(expected_lane[match_arrival[m]], expected_lane[match_entry[m]]);
      if (frame_pair[pair] < 64'hFFFF_FFFF) frame_pair[pair]++;
    end
  endtask

  // estimator fit and rate records
  task automatic frame_records(input logic [9:0] mask, output logic [63:0] records [$]);
    logic [127:0] weight;
    logic [127:0] delayed_total;
    logic [127:0] totals [4];
    logic [127:0] factor [4];
    logic [127:0] randoms;
    int a;
    int b;
    int key;
    weight = 0;
    delayed_total = 0;
    for (int s = 0; s < 4; s++) totals[s] = 0;
    for (int p = 0; p < 10; p++) delayed_total += 128'(frame_pair[p]);
    if (delayed_total > 128'hFFFF_FFFF) delayed_total = 128'hFFFF_FFFF;
    for (a = 0; a < 4; a++) begin
      for (b = a; b < 4; b++) begin
        if (!mask[sector_pair(a, b)]) continue;
        if (a == b) begin
          weight += (128'(frame_sector[a]) * 128'(frame_sector[a])) >> 1;
          totals[a] += 128'(frame_sector[a]);
        end else begin
          weight += 128'(frame_sector[a]) * 128'(frame_sector[b]);
          totals[a] += 128'(frame_sector[b]);
          totals[b] += 128'(frame_sector[a]);
        end
      end
    end
    for (a = 0; a < 4; a++) begin
      if (weight == 0) factor[a] = 0;
      else factor[a] = ((delayed_total * totals[a]) << 16) / weight;
      if (factor[a] > 128'hFF_FFFF) factor[a] = 128'hFF_FFFF;
    end
    records.delete();
    for (int c = 0; c < 1024; c++) begin
      for (int s = 0; s < 4; s++) begin
        key = s * 1024 + c;
        if (frame_singles[key] == 0 && frame_delayed[key] == 0) continue;
        randoms = (128'(frame_singles[key]) * factor[s]) >> 14;
        if (randoms > 128'h3_FFFF) randoms = 128'h3_FFFF;
        records.push_back({2'd2, 2'(s), 10'(c), 16'(frame_singles[key]), 16'(frame_delayed[key]), randoms[17:0]});
      end
    end
  endtask

  // frame and rate record check
  int frames_checked = 0;

  task automatic check_frames(input logic [5:0] allowed_flags);
    int last;
    int here;
    int next;
    int index;
    logic [39:0] start;
    logic [39:0] length;
    logic [39:0] unit;
    logic [63:0] records [$];
    int count;
    bit closed;
    for (int s = 0; s < segment_first.size(); s++) begin
      last = s + 1 < segment_first.size() ? segment_first[s + 1] : rate_seen.size();
      here = segment_first[s];
      if (here >= last) continue;
      if (rate_seen[here][63:62] != 2'd3 || rate_seen[here][61:46] != 16'd0) begin
        fail($sformatf("first record after clear %0d is %h, expected the record of frame 0", s, rate_seen[here]));
        continue;
      end
      index = 0;
      while (here < last) begin
        next = here + 1;
        while (next < last && rate_seen[next][63:62] == 2'd2) next++;
        closed = next < last;
        if (rate_seen[here][45:40] & ~allowed_flags)
          fail($sformatf("frame %0d after clear %0d has flags %b", index, s, rate_seen[here][45:40]));
        if (closed && rate_seen[next][63:62] != 2'd3) begin
          fail($sformatf("record %h where a frame record was expected", rate_seen[next]));
          break;
        end
        if (closed && rate_seen[next][61:46] != 16'(index + 1))
          fail($sformatf("frame record %h follows frame %0d", rate_seen[next], index));
        start = rate_seen[here][39:0];
        unit = 40'(segment_frame_us[s]) * 40'd64000;
        if (closed) length = (rate_seen[next][39:0] - start) & TS_MASK;
        else if (segment_frame_us[s] > 0 && !rate_seen[here][43]) length = unit;
        else break;
        if (closed && segment_frame_us[s] > 0 && length != unit && !(rate_seen[here][43] && length % unit == 0))
          fail($sformatf("frame %0d after clear %0d is %0d LSB long, expected %0d", index, s, length, unit));

        // the last frame before a reset or the end may have only part of its pass
        if (frame_sure(start, length)) begin
          frame_counts(start, length);
          frame_records(directed_mask, records);
          count = next - here - 1;
          if (closed ? count != records.size() : count > records.size())
            fail($sformatf("frame %0d after clear %0d has %0d rate records, expected %0d", index, s, count,
                           records.size()));
          for (int k = 0; k < count && k < records.size(); k++) begin
            if (rate_seen[here + 1 + k] !== records[k]) begin
              fail($sformatf("frame %0d after clear %0d: rate record %0d is %h, expected %h", index, s, k,
                             rate_seen[here + 1 + k], records[k]));
              break;
            end
          end
          frames_checked++;
        end
        if (!closed) break;
        here = next;
        index++;
      end
    end
    $display("frames: %0d checked record for record over %0d clears", frames_checked, segment_first.size());
  endtask

  // pass cut by a reset
  task automatic check_cut_frame(input int segment);
    int here;
    int last;
    logic [39:0] start;
    logic [63:0] records [$];
    last = segment + 1 < segment_first.size() ? segment_first[segment + 1] : rate_seen.size();
    here = last - 1;
    while (here >= segment_first[segment] && rate_seen[here][63:62] != 2'd3) here--;
    if (here < segment_first[segment]) begin
      fail("no frame record before the cut pass");
      return;
    end
    start = rate_seen[here][39:0];
    if (!frame_sure(start, 40'(segment_frame_us[segment]) * 40'd64000)) begin
      fail("the frame of the cut pass has doubtful singles, so the cut is not checked");
      return;
    end
    frame_counts(start, 40'(segment_frame_us[segment]) * 40'd64000);
    frame_records(directed_mask, records);
    if (last - here - 1 >= records.size())
      fail($sformatf("pass of %0d records was not cut by the reset", records.size()));
    if (last - here - 1 == 0) fail("the reset came before the pass sent its first rate record");
    for (int k = here + 1; k < last; k++)
      if (k - here - 1 >= records.size() || rate_seen[k] !== records[k - here - 1]) begin
        fail($sformatf("cut pass: record %h is not the expected %0dth", rate_seen[k], k - here - 1));
        break;
      end
    $display("cut pass: %0d of %0d rate records before the reset", last - here - 1, records.size());
  endtask

  // run set-up
  task automatic directed_log_start();
    for (int l = 0; l < 4; l++) begin
      lane_sent[l].delete();
      lane_sent_time[l].delete();
      lane_log_markers[l] = 1'b1;
    end
    clear_seen();
    doubt_from.delete();
    doubt_lost.delete();
    doubt_resolved.delete();
    doubt_to.delete();
    doubt_lanes.delete();
    doubt_segment.delete();
    segment_first.delete();
    segment_release.delete();
    segment_frame_us.delete();
  endtask

  // counter clear wait
  task automatic clear_wait(input bit expect_running);
    logic [31:0] status;
    bit running_seen;
    running_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      spi_read(REG_STATUS, status);
      if (!status[8]) begin
        if (expect_running && !running_seen) fail("STATUS bit 8 was not set during the counter clear");
        if (status[3:0] != 4'h0) fail($sformatf("watchdog fired during or after a clear: STATUS %h", status));
        return;
      end
      running_seen = 1'b1;
    end
    fail("counter clear still running 40 us after the reset");
  endtask

  // rst_n with an access at once
  task automatic pin_reset(input int low_ns, input bit traffic);
    int doubt;
    realtime released;
    doubt = doubt_open(4'hF, $realtime - 2000.0);
    doubt_lost[doubt] = $realtime;
    $display("%0.1f ns: rst_n low for %0d ns", $realtime, low_ns);
    apply_reset(low_ns);
    released = $realtime;
    directed_defaults();
    spi_write(REG_FRAME_LEN, 32'(run_frame_us));
    directed_frame_us = run_frame_us;
    segment_begin(traffic ? released : -1.0, doubt);
    clear_wait(1'b1);
    expect_register(REG_FRAME_LEN, 32'(run_frame_us), "FRAME_LEN written at once after rst_n");
  endtask

  // rst_n starts low, so it is raised for a nanosecond before the first reset: the SPI flops have no
  // clock during reset, and their asynchronous clear acts in simulation only on the falling edge;
  // the transfer clear is rst_n and spi_cs_n together, so spi_cs_n is low for that nanosecond too
  task automatic power_up_reset();
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    apply_reset(30);
  endtask

  task automatic directed_power_up();
    directed_log_start();
    power_up_reset();
    directed_defaults();
    spi_write(REG_FRAME_LEN, 32'(run_frame_us));
    directed_frame_us = run_frame_us;
    segment_begin(-1.0, -1);
    clear_wait(1'b1);
    expect_register(REG_FRAME_LEN, 32'(run_frame_us), "FRAME_LEN written at once after rst_n");
  endtask

  task automatic datapath_reset_pulse();
    int doubt;
    doubt = doubt_open(4'hF, $realtime + 2000.0);
    spi_write(REG_RESET, 32'h0000_0100);
    doubt_lost[doubt] = spi_last_rise + 100.0;
    $display("%0.1f ns: datapath reset", spi_last_rise);
    spi_write(REG_RESET, 32'h0000_0000);
    segment_begin(spi_last_rise, doubt);
    clear_wait(1'b0);
  endtask

  task automatic lane_reset_pulse(input int lane, input realtime hold_ns);
    int doubt;
    doubt = doubt_open(4'(1 << lane), $realtime + 2000.0);
    spi_write(REG_RESET, 32'(1 << lane));
    $display("%0.1f ns: lane %0d reset", spi_last_rise, lane);
    if (hold_ns > 0) #(hold_ns);
    spi_write(REG_RESET, 32'h0000_0000);
    doubt_to[doubt] = spi_last_rise + 100.0;
  endtask

  task automatic expect_bits(input logic [6:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string name);
    logic [31:0] data;
    spi_read(addr, data);
    if ((data & mask) !== value) fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic lane_counts_zero(input logic [3:0] lanes, input logic [31:0] mask);
    for (int l = 0; l < 4; l++)
      if (lanes[l]) expect_bits(REG_LANE_COUNTS0 + 7'(l), mask, 32'h0, $sformatf("LANE_COUNTS%0d", l));
  endtask

  task automatic directed_finish(input logic [5:0] allowed_flags);
    traffic_stop(4'hF);
    #3000;
    build_expectation();
    check_pairs(0);
    check_frames(allowed_flags);
  endtask

  // phase shift per seed
  function automatic real seed_phase();
    return real'(seed % 3) * 3.3;
  endfunction

  // left without an initializer, so that it shows whether the run started from a random state
  logic [31:0] start_probe;

  // resets run
  task automatic run_resets();
    logic [31:0] data;
    time_limit_us = 3000;
    run_frame_us = 1;
    $display("start state probe %h", start_probe);
    directed_power_up();
    expect_register(REG_ID, 32'h4C43_0001, "ID after rst_n");
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE after rst_n");
    traffic_start(4'hF);
    #8000;

    // rst_n over the lane FIFO crossing
    for (int k = 0; k < 10; k++) begin
      @(lane_slot_start);
      #(70.0 + 10.0 * k + seed_phase());
      pin_reset(30, 1'b1);
      #3000;
    end

    // datapath and lane resets alone, over one slot in link clock steps
    for (int k = 0; k < 8; k++) begin
      @(lane_slot_start);
      #(10.0 * k + seed_phase());
      datapath_reset_pulse();
      #3000;
    end
    for (int k = 0; k < 8; k++) begin
      @(lane_slot_start);
      #(10.0 * k + seed_phase());
      lane_reset_pulse(k % 4, 0);
      #3000;
      expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after a lane reset");
      expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE after a lane reset");
    end

    // all resets together
    @(lane_slot_start);
    datapath_reset_pulse();
    begin
      int doubt;
      doubt = doubt_open(4'hF, $realtime + 2000.0);
      spi_write(REG_RESET, 32'h0000_010F);
      doubt_lost[doubt] = spi_last_rise + 100.0;
      $display("%0.1f ns: datapath and lane resets together", spi_last_rise);
      segment_begin(-1.0, -1);
      spi_write(REG_RESET, 32'h0000_0000);
      segment_begin(spi_last_rise, doubt);
      clear_wait(1'b0);
    end
    #3000;
    begin
      int doubt;
      doubt = doubt_open(4'hF, $realtime + 2000.0);
      spi_write(REG_RESET, 32'h0000_010F);
      doubt_lost[doubt] = spi_last_rise + 100.0;
      segment_begin(-1.0, -1);
      #2000;
      pin_reset(30, 1'b1);
      doubt_segment[doubt] = segment_first.size() - 1;
    end
    expect_register(REG_RESET, 32'h0, "RESET after rst_n");
    #3000;

    // rst_n over a write handshake
    for (int k = 0; k < 12; k++) begin
      int doubt;
      realtime delay;
      delay = -40.0 + 10.0 * k + seed_phase();
      doubt = doubt_open(4'hF, $realtime + 2000.0);
      fork
        spi_write(REG_COINC_WIDTH, 32'h0000_0155);
        begin
          #(4000.0 + delay);
          doubt_lost[doubt] = $realtime;
          apply_reset(30);
        end
      join
      $display("%0.1f ns: rst_n at %0.1f ns from clock 40 of a write", doubt_lost[doubt], delay);
      directed_defaults();
      spi_write(REG_FRAME_LEN, 32'(run_frame_us));
      directed_frame_us = run_frame_us;
      segment_begin(-1.0, doubt);
      expect_register(REG_COINC_WIDTH, 32'h0000_0140, $sformatf("COINC_WIDTH after rst_n %0.1f ns from clock 40", delay));
      spi_write(REG_COINC_WIDTH, 32'h0000_0140);
      expect_register(REG_FRAME_LEN, 32'(run_frame_us), "FRAME_LEN written after rst_n");
      clear_wait(1'b0);
    end

    // rst_n over a read handshake: the request at clock 8, the answer by clock 16
    for (int k = 0; k < 8; k++) begin
      int doubt;
      realtime delay;
      delay = (k < 4 ? 800.0 + 15.0 * k : 600.0 + 100.0 * k) + seed_phase();
      doubt = doubt_open(4'hF, $realtime - 2000.0);
      fork
        spi_read(REG_ID, data);
        begin
          #(delay);
          doubt_lost[doubt] = $realtime;
          apply_reset(30);
        end
      join
      $display("%0.1f ns: rst_n at %0.1f ns into a read", doubt_lost[doubt], delay);
      directed_defaults();
      expect_register(REG_ID, 32'h4C43_0001, $sformatf("ID read after rst_n at %0.1f ns into a read", delay));
      spi_write(REG_FRAME_LEN, 32'(run_frame_us));
      directed_frame_us = run_frame_us;
      segment_begin(-1.0, doubt);
      clear_wait(1'b0);
    end

    #5000;
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    expect_register(REG_PAIR_DROPS, 32'h0, "PAIR_DROPS");
    directed_finish(6'b001000);
  endtask

  // nothing leaves the chip from one microsecond after BIST starts until the first slot after the clear
  int bist_doubt [$];
  realtime bist_quiet_from [$];

  // bist run
  task automatic run_bist();
    logic [31:0] data;
    realtime started;
    int doubt;
    time_limit_us = 3000;
    run_frame_us = 1;
    directed_power_up();
    traffic_start(4'hF);
    #10000;
    for (int k = 0; k < 3; k++) begin
      @(lane_slot_start);
      #(3.3 * k + 31.0 * k + seed_phase());
      doubt = doubt_open(4'hF, $realtime + 2000.0);
      spi_write(REG_BIST_CTRL, 32'h0000_0001);
      started = spi_last_rise;
      doubt_lost[doubt] = started + 200.0;
      #1000;
      bist_doubt.push_back(doubt);
      bist_quiet_from.push_back($realtime);
      segment_begin(-1.0, doubt);
      expect_bits(REG_BIST_STATUS, 32'h0000_0003, 32'h0000_0001, "BIST_STATUS while running");
      expect_bits(REG_STATUS, 32'h0000_0400, 32'h0000_0400, "STATUS bit 10 while BIST runs");
      if (k == 1) spi_write(REG_BIST_CTRL, 32'h0000_0001);
      if (k == 2) spi_write(REG_COUNTER_ADDR, 32'h0000_0403);
      for (int poll = 0; poll < 200; poll++) begin
        spi_read(REG_BIST_STATUS, data);
        if (!data[0]) break;
        #5000;
      end
      $display("BIST %0d: done after at most %0.1f us, status %h", k, ($realtime - started) / 1000.0, data);
      if (data[2:0] !== 3'b010) fail($sformatf("BIST_STATUS %h at the end, expected done and pass", data));
      if (data[25:16] !== 10'd0 || data[6:4] !== 3'd0) fail($sformatf("BIST_STATUS %h names a failing memory", data));
      clear_wait(1'b0);
      expect_bits(REG_STATUS, 32'h0000_0400, 32'h0, "STATUS bit 10 after BIST");
      if (k == 2) begin
        expect_bits(REG_COUNTER_ADDR, 32'h8000_0FFF, 32'h8000_0403, "COUNTER_ADDR after a read during BIST");
        expect_register(REG_COUNTER_LO, 32'h0, "COUNTER_LO read during BIST");
        expect_register(REG_COUNTER_HI, 32'h0, "COUNTER_HI read during BIST");
      end
      #20000;
      expect_bits(REG_BIST_STATUS, 32'h0000_0007, 32'h0000_0002, "BIST_STATUS 20 us after the end");
    end
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    directed_finish(6'b001000);
    bist_quiet();
  endtask

  task automatic bist_quiet();
    realtime quiet_to;
    for (int k = 0; k < bist_doubt.size(); k++) begin
      quiet_to = doubt_to[bist_doubt[k]];
      for (int i = 0; i < pair_seen.size(); i++)
        if (pair_seen_time[i] > bist_quiet_from[k] && pair_seen_time[i] < quiet_to) begin
          fail($sformatf("pair record %h left the chip at %0.1f ns during BIST %0d", pair_seen[i], pair_seen_time[i], k));
          break;
        end
      for (int i = 0; i < rate_seen.size(); i++)
        if (rate_seen_time[i] > bist_quiet_from[k] && rate_seen_time[i] < quiet_to) begin
          fail($sformatf("record %h left the chip at %0.1f ns during BIST %0d", rate_seen[i], rate_seen_time[i], k));
          break;
        end
    end
  endtask

  // r4 run
  task automatic wait_frame_records(input int count);
    int seen;
    int limit;
    logic [31:0] status;
    logic [31:0] frame;
    logic [31:0] length;
    seen = 0;
    limit = rate_seen.size();
    for (int us = 0; us < 400 && seen < count; us++) begin
      #1000;
      for (int k = limit; k < rate_seen.size(); k++)
        if (rate_seen[k][63:62] == 2'd3) seen++;
      limit = rate_seen.size();
    end
    if (seen < count) begin
      spi_read(REG_STATUS, status);
      spi_read(REG_FRAME_STATUS, frame);
      spi_read(REG_FRAME_LEN, length);
      fail($sformatf("%0d frame records in 400 us, expected %0d; STATUS %h, FRAME_STATUS %h, FRAME_LEN %0d, %0d records",
                     seen, count, status, frame, length, rate_seen.size()));
    end
  endtask

  // sector totals, checked once the next frame record gives the end
  int totals_record [$];
  int totals_sector [$];
  logic [31:0] totals_singles [$];
  logic [31:0] totals_delayed [$];

  task automatic read_totals(input int sector);
    logic [31:0] singles;
    logic [31:0] delayed;
    int last;
    last = rate_seen.size() - 1;
    while (last >= 0 && rate_seen[last][63:62] != 2'd3) last--;
    spi_read(REG_SECTOR_SINGLES0 + 7'(sector), singles);
    spi_read(REG_DELAYED_TOTAL, delayed);
    totals_record.push_back(last);
    totals_sector.push_back(sector);
    totals_singles.push_back(singles);
    totals_delayed.push_back(delayed);
  endtask

  task automatic check_totals();
    int next;
    longint delayed;
    logic [39:0] start;
    for (int k = 0; k < totals_record.size(); k++) begin
      next = totals_record[k] + 1;
      while (next < rate_seen.size() && rate_seen[next][63:62] != 2'd3) next++;
      if (totals_record[k] < 0 || next >= rate_seen.size()) begin
        fail("sector totals read with no frame record before and after them");
        continue;
      end
      start = rate_seen[totals_record[k]][39:0];
      frame_counts(start, (rate_seen[next][39:0] - start) & TS_MASK);
      delayed = 0;
      for (int p = 0; p < 10; p++) delayed += frame_pair[p];
      if (totals_singles[k] !== 32'(frame_sector[totals_sector[k]]))
        fail($sformatf("SECTOR_SINGLES%0d %0d, expected %0d", totals_sector[k], totals_singles[k],
                       frame_sector[totals_sector[k]]));
      if (totals_delayed[k] !== 32'(delayed))
        fail($sformatf("DELAYED_TOTAL %0d, expected %0d", totals_delayed[k], delayed));
    end
  endtask

  task automatic run_r4();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] start;
    int cut_segment;
    int key;
    int crystal;
    time_limit_us = 3000;
    traffic_packed = 1'b1;
    directed_power_up();
    spi_write(REG_PAIR_MASK, 32'h0000_017E);
    directed_mask = 10'h17E;
    traffic_start(4'hF);
    wait_frame_records(3);

    // sector totals of the last ended frame
    for (int s = 0; s < 4; s++) begin
      wait_frame_records(1);
      read_totals(s);
    end

    // reset in mid-frame
    wait_frame_records(1);
    #8000;
    datapath_reset_pulse();
    wait_frame_records(3);

    // reset in mid-pass, while rate records are formed, after which the next pass must start afresh
    wait_frame_records(1);
    #500;
    datapath_reset_pulse();
    cut_segment = segment_first.size() - 2;
    wait_frame_records(3);

    // counter read in a long frame
    spi_write(REG_FRAME_LEN, 32'd200);
    wait_frame_records(1);
    #10000;
    traffic_stop(4'hF);
    #2000;
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(REG_STATUS, status);
      if (!status[9]) break;
    end
    if (status[9]) fail("estimator pass still running 100 us after the frame end");
    spi_read(REG_FRAME_STATUS, status);
    crystal = 35;
    spi_write(REG_COUNTER_ADDR, 32'(1024 + crystal));
    for (int poll = 0; poll < 4; poll++) begin
      spi_read(REG_COUNTER_ADDR, data);
      if (data[31]) break;
    end
    if (!data[31]) fail("COUNTER_ADDR data ready never set");
    spi_read(REG_COUNTER_LO, low);
    spi_read(REG_COUNTER_HI, high);
    build_expectation();
    for (int k = rate_seen.size() - 1; k >= 0; k--)
      if (rate_seen[k][63:62] == 2'd3) begin
        start = (rate_seen[k][39:0] + 40'(run_frame_us) * 40'd64000) & TS_MASK;
        if (rate_seen[k][43]) fail("the frame before the counter read was overrun");
        if (rate_seen[k][61:46] + 16'd1 != status[15:0])
          fail($sformatf("FRAME_STATUS index %0d after frame record %h", status[15:0], rate_seen[k]));
        break;
      end
    frame_counts(start, 40'd200 * 40'd64000);
    key = 1024 + crystal;
    if ((status[16] ? high : low) !== {16'(frame_delayed[key]), 16'(frame_singles[key])})
      fail($sformatf("counter of sector 1 crystal %0d reads %h %h with parity %b, expected %0d singles and %0d delayed",
                     crystal, high, low, status[16], frame_singles[key], frame_delayed[key]));
    if ((status[16] ? low : high) !== 32'h0)
      fail($sformatf("previous half of sector 1 crystal %0d reads %h after the pass", crystal, status[16] ? low : high));

    directed_frame_us = 0;
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    build_expectation();
    check_cut_frame(cut_segment);
    check_totals();
    check_pairs(0);
    check_frames(6'b000000);
  endtask

  // r7 run
  task automatic lane_stop(input int lane, output int doubt);
    realtime stopped;
    int first;
    realtime gap;
    @(lane_slot_start);
    doubt = doubt_open(4'(1 << lane), $realtime - 1000.0);
    first = pair_seen.size();
    stopped = $realtime;
    lane_silent[lane] = 1'b1;
    lane_freeze[lane] = 1'b1;
    $display("%0.1f ns: lane %0d stops", stopped, lane);
    #5000;
    expect_bits(REG_STATUS, 32'h0000_000F, 32'(1 << lane), $sformatf("STATUS after lane %0d stopped", lane));
    expect_bits(REG_LANE_ENABLE, 32'h0000_000F, 32'hF & ~(32'(1 << lane)),
                $sformatf("LANE_ENABLE after lane %0d stopped", lane));
    gap = 0;
    for (int k = first + 1; k < pair_seen.size(); k++)
      if (pair_seen_time[k] - pair_seen_time[k - 1] > gap) gap = pair_seen_time[k] - pair_seen_time[k - 1];
    $display("longest gap between pair records after lane %0d stopped: %0.1f ns", lane, gap);
    if (gap > 800.0) fail($sformatf("pair records stopped for %0.1f ns after lane %0d stopped", gap, lane));
  endtask

  // lane back in time
  task automatic lane_resume(input int lane, input int doubt);
    @(lane_slot_start);
    #40;
    lane_now_ts[lane] = lane_now_ts[0];
    lane_last_ts[lane] = lane_now_ts[0];
    lane_freeze[lane] = 1'b0;
    lane_silent[lane] = 1'b0;
    lane_queue[lane].delete();
    traffic_on[lane] = 1'b1;
    #2000;
    spi_write(REG_STATUS, 32'(1 << lane));
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after write 1 to clear");
    spi_write(REG_LANE_ENABLE, 32'h0000_000F);
    $display("%0.1f ns: lane %0d enabled again", spi_last_rise, lane);
    doubt_to[doubt] = spi_last_rise + 1000.0;
    #10000;
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, $sformatf("STATUS after lane %0d was enabled in time", lane));
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, $sformatf("LANE_ENABLE after lane %0d was enabled in time", lane));
  endtask

  // a stopped lane enabled again at its old time stamp drops every marker as late and stays in the
  // merge, which waits for it. the other FIFOs fill in 20.48 us, so only three registers are read
  // between the enable and the resume (about 15 us).
  task automatic stale_enable(input int lane, input int doubt);
    logic [31:0] earlier;
    logic [31:0] waiting;
    logic [31:0] later;
    logic [39:0] stale_ts;
    realtime entered;
    realtime counted;
    realtime resumed;
    int first_sent;
    int markers;
    int markers_after_read;
    int first_pair;
    int held;
    int late_rise;
    traffic_on[lane] = 1'b0;
    lane_queue[lane].delete();
    lane_silent[lane] = 1'b0;
    #1000;
    spi_write(REG_STATUS, 32'(1 << lane));
    spi_read(REG_LANE_COUNTS0 + 7'(lane), earlier);

    // enable and wait
    stale_ts = lane_last_ts[lane];
    first_sent = lane_sent[lane].size();
    spi_write(REG_LANE_ENABLE, 32'h0000_000F);
    entered = spi_last_rise;
    $display("%0.1f ns: lane %0d enabled with stale time stamps", entered, lane);
    spi_read(REG_LANE_COUNTS0 + 7'(lane), waiting);
    counted = $realtime;
    if (waiting[23:12] == earlier[23:12])
      fail($sformatf("LANE_COUNTS%0d %h: no late drop counted for the stale lane", lane, waiting));
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS while a stale lane holds the merge");
    expect_bits(REG_LANE_ENABLE, 32'h0000_000F, 32'h0000_000F, "LANE_ENABLE while a stale lane holds the merge");
    lane_resume(lane, doubt);

    // stale markers and the first item at the new time
    markers = 0;
    markers_after_read = 0;
    resumed = -1.0;
    for (int k = first_sent; k < lane_sent[lane].size() && resumed < 0; k++) begin
      if (lane_sent[lane][k][39:0] != stale_ts) resumed = lane_sent_time[lane][k];
      else if (lane_sent_time[lane][k] >= entered) begin
        markers++;
        if (lane_sent_time[lane][k] >= counted) markers_after_read++;
      end
    end
    if (resumed < 0) begin
      fail($sformatf("lane %0d sent no item at its new time", lane));
      return;
    end
    $display("lane %0d stale for %0.1f ns, %0d markers", lane, resumed - entered, markers);

    // one late drop per stale marker
    // markers on their way at the enable may count as well
    spi_read(REG_LANE_COUNTS0 + 7'(lane), later);
    late_rise = int'(later[23:12]) - int'(earlier[23:12]);
    if (int'(later[23:12]) - int'(waiting[23:12]) < markers_after_read)
      fail($sformatf("late drops on lane %0d rose by %0d after %0.1f ns, but %0d stale markers followed", lane,
                     int'(later[23:12]) - int'(waiting[23:12]), counted, markers_after_read));
    if (late_rise < markers || late_rise > markers + 2)
      fail($sformatf("%0d late drops on lane %0d for %0d stale markers", late_rise, lane, markers));

    // merge stopped, then flowing
    // records formed before the enable leave the pair FIFO within 2 us
    held = 0;
    first_pair = -1;
    for (int k = 0; k < pair_seen.size(); k++) begin
      if (pair_seen_time[k] >= entered + 2000.0 && pair_seen_time[k] < resumed) held++;
      if (first_pair < 0 && pair_seen_time[k] >= resumed) first_pair = k;
    end
    if (held != 0) fail($sformatf("%0d pair records while stale lane %0d held the merge", held, lane));
    if (first_pair < 0 || pair_seen_time[first_pair] > resumed + 1000.0)
      fail($sformatf("no pair record within 1 us after lane %0d was resumed", lane));
    lane_counts_zero(4'hF, 32'h0000_0FFF);
  endtask

  // a frame bit four beats into an item: the partial item is dropped, a frame error is counted and the
  // item that it starts is taken, which lane 0 then pairs with; up to three more frame bits before it
  // restart the partial item and count one error each
  task automatic frame_error(input int lane, input int errors);
    logic [63:0] item;
    logic [39:0] offset;
    logic [7:0] beat_data [16];
    logic beat_frame [16];
    @(lane_slot_start);
    lane_silent[lane] = 1'b1;
    offset = lane_queue[0].size() > 0 ? lane_queue[0][0][39:0] + 40'd100 : 40'd2000;
    item = {1'b0, 3'b000, 10'd77, 10'd100, (lane_now_ts[lane] + 40'(SLOT_LSB) + offset) & TS_MASK};
    for (int b = 0; b < 16; b++) begin
      beat_frame[b] = b == 0 || (b >= 5 - errors && b <= 4);
      beat_data[b] = 8'h00;
      if (b < 4) beat_data[b] = 8'h5A + 8'(b);
      else if (b < 12) beat_data[b] = item[63 - 8 * (b - 4) -: 8];
    end
    repeat (8) @(negedge link_clk);
    lane_sent[lane].push_back(item);
    lane_sent_time[lane].push_back($realtime);
    lane_raw[lane] = 1'b1;
    for (int b = 0; b < 16; b++) begin
      lane_raw_data[lane] = beat_data[b];
      lane_raw_frame[lane] = beat_frame[b];
      @(negedge link_clk);
    end
    lane_raw[lane] = 1'b0;
    lane_raw_frame[lane] = 1'b0;
    lane_silent[lane] = 1'b0;
    $display("%0.1f ns: %0d frame bits inside an item on lane %0d", $realtime, errors, lane);
  endtask

  task automatic run_r7();
    logic [31:0] data;
    int doubt;
    int pairs_before_reset;
    realtime stopped;
    time_limit_us = 3000;
    directed_power_up();
    traffic_start(4'hF);
    #10000;

    // one silent slot
    @(lane_slot_start);
    lane_silent[3] = 1'b1;
    @(lane_slot_start);
    lane_silent[3] = 1'b0;
    #3000;
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after one silent slot");
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE after one silent slot");

    // three silent slots leave the merge without a lane 3 head for about 300 ns, past the 0.2 us limit
    @(lane_slot_start);
    doubt = doubt_open(4'h8, $realtime - 1000.0);
    lane_silent[3] = 1'b1;
    repeat (3) @(lane_slot_start);
    lane_silent[3] = 1'b0;
    #3000;
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS after three silent slots");
    expect_bits(REG_LANE_ENABLE, 32'h0000_000F, 32'h0000_0007, "LANE_ENABLE after three silent slots");
    lane_resume(3, doubt);
    #10000;

    // lane 3 stops
    stopped = $realtime;
    lane_stop(3, doubt);
    #20000;
    lane_counts_zero(4'h7, 32'hFFFF_FFFF);
    stale_enable(3, doubt);
    #20000;

    // lane 3 in reset for 200 us
    pairs_before_reset = pair_seen.size();
    lane_reset_pulse(3, 200000.0);
    #3000;
    if (pair_seen.size() - pairs_before_reset < 500)
      fail($sformatf("%0d pair records while lane 3 was in reset for 200 us", pair_seen.size() - pairs_before_reset));
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after a 200 us lane reset");
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE after a 200 us lane reset");
    expect_register(REG_LANE_COUNTS0 + 7'd3, 32'h0, "LANE_COUNTS3 after its lane reset");
    #20000;
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    expect_register(REG_PAIR_DROPS, 32'h0, "PAIR_DROPS");

    // frame error on lane 2
    frame_error(2, 1);
    #3000;
    expect_register(REG_LANE_COUNTS0 + 7'd2, 32'h0100_0000, "LANE_COUNTS2 after a frame bit inside an item");
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after a frame error");

    // 20 more on every lane, so that each lane's four-bit Gray count to the core side wraps
    for (int k = 0; k < 5; k++)
      for (int l = 0; l < 4; l++) frame_error(l, 4);
    #3000;
    for (int l = 0; l < 4; l++)
      expect_register(REG_LANE_COUNTS0 + 7'(l), l == 2 ? 32'h1500_0000 : 32'h1400_0000,
                      $sformatf("LANE_COUNTS%0d after bursts of frame bits", l));
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after bursts of frame bits");

    // lane 1 stops
    lane_stop(1, doubt);
    #10000;
    stale_enable(1, doubt);
    #10000;

    directed_finish(6'b100001);
    frame_flag_seen(6'b000001, stopped);
    frame_flag_seen(6'b100000, stopped);
  endtask

  task automatic frame_flag_seen(input logic [5:0] flag, input realtime after);
    for (int k = 0; k < rate_seen.size(); k++)
      if (rate_seen[k][63:62] == 2'd3 && rate_seen_time[k] > after && (rate_seen[k][45:40] & flag) != 0) return;
    fail($sformatf("no frame record with flag %b after %0.1f ns", flag, after));
  endtask

  // spi run
  task automatic spi_raw(input logic [7:0] command, input logic [31:0] value, input int clocks,
                         output logic [31:0] data);
    logic [39:0] word;
    logic bit_in;
    word = {command, value};
    data = '0;
    spi_start();
    for (int n = 1; n <= clocks; n++) begin
      if (command[7]) spi_clock(n <= 40 ? word[40 - n] : 1'b1, bit_in);
      else spi_clock(n <= 8 ? command[8 - n] : 1'b1, bit_in);
      if (!command[7] && n >= 17 && n <= 48) data = {data[30:0], bit_in};
      else if (bit_in !== 1'b0) fail($sformatf("spi_miso %b before clock %0d of command %h", bit_in, n, command));
    end
    #50;
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b after the last clock of command %h", spi_miso, command));
    spi_stop();
    if (spi_miso !== 1'b0) fail("spi_miso not low between transactions");
  endtask

  task automatic pmon_check(input int select);
    realtime edges [$];
    logic last;
    real half;
    spi_write(REG_PMON_CTRL, 32'(select * 2 + 1));
    #200;
    last = pmon_out;
    for (int t = 0; t < 1000; t++) begin
      #1;
      if (pmon_out !== last) edges.push_back($realtime);
      last = pmon_out;
    end
    half = (select + 2) * 5.0;
    if (edges.size() < 4) fail($sformatf("pmon_out made %0d edges in 1 us with SEL %0d", edges.size(), select));
    for (int k = 1; k < edges.size(); k++)
      if (edges[k] - edges[k - 1] < half - 1.5 || edges[k] - edges[k - 1] > half + 1.5) begin
        fail($sformatf("pmon_out half period %0.1f ns with SEL %0d, expected %0.1f", edges[k] - edges[k - 1], select,
                       half));
        break;
      end
  endtask

  task automatic run_spi();
    logic [31:0] data;
    logic [6:0] unused_addr [6];
    time_limit_us = 3000;
    directed_log_start();
    power_up_reset();
    spi_raw({1'b0, REG_ID}, 32'h0, 48, data);
    if (data !== 32'h4C43_0001) fail($sformatf("ID %h in the first read after rst_n", data));
    expect_bits(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS bit 8 during the clear");
    clear_wait(1'b0);

    // reset values
    expect_register(REG_RESET, 32'h0, "RESET");
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_COINC_WIDTH, 32'h0000_0140, "COINC_WIDTH");
    expect_register(REG_DELAY_OFFSET, 32'h0000_1900, "DELAY_OFFSET");
    expect_register(REG_ENERGY_WINDOW, 32'h03FF_0000, "ENERGY_WINDOW");
    expect_register(REG_PAIR_MASK, 32'h0000_016E, "PAIR_MASK");
    expect_register(REG_FRAME_LEN, 32'h0000_03E8, "FRAME_LEN");
    expect_register(REG_FRAME_STATUS, 32'h0, "FRAME_STATUS");
    for (int l = 0; l < 4; l++) expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0, $sformatf("LANE_COUNTS%0d", l));
    expect_register(REG_PAIR_DROPS, 32'h0, "PAIR_DROPS");
    expect_register(REG_COUNTER_ADDR, 32'h0, "COUNTER_ADDR");
    expect_register(REG_COUNTER_LO, 32'h0, "COUNTER_LO");
    expect_register(REG_COUNTER_HI, 32'h0, "COUNTER_HI");
    for (int s = 0; s < 4; s++)
      expect_register(REG_SECTOR_SINGLES0 + 7'(s), 32'h0, $sformatf("SECTOR_SINGLES%0d", s));
    expect_register(REG_DELAYED_TOTAL, 32'h0, "DELAYED_TOTAL");
    expect_register(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    expect_register(REG_BIST_STATUS, 32'h0, "BIST_STATUS");
    expect_register(REG_PMON_CTRL, 32'h0, "PMON_CTRL");

    // unused addresses read 0 and keep nothing
    unused_addr = '{7'h0F, 7'h13, 7'h19, 7'h1F, 7'h23, 7'h7F};
    foreach (unused_addr[k]) begin
      spi_write(unused_addr[k], 32'hFFFF_FFFF);
      expect_register(unused_addr[k], 32'h0, $sformatf("unused address %h", unused_addr[k]));
    end

    // fields, unused bits and clipping
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h4C43_0001, "ID after a write");
    spi_write(REG_COINC_WIDTH, 32'hFFFF_FFFF);
    expect_register(REG_COINC_WIDTH, 32'h0000_0FFF, "COINC_WIDTH all ones");
    spi_write(REG_COINC_WIDTH, 32'h1234_5678);
    expect_register(REG_COINC_WIDTH, 32'h0000_0678, "COINC_WIDTH pattern");
    spi_write(REG_DELAY_OFFSET, 32'h0000_3200);
    expect_register(REG_DELAY_OFFSET, 32'h0000_3200, "DELAY_OFFSET at 12,800");
    spi_write(REG_DELAY_OFFSET, 32'h0000_3201);
    expect_register(REG_DELAY_OFFSET, 32'h0000_3200, "DELAY_OFFSET above 12,800");
    spi_write(REG_DELAY_OFFSET, 32'hFFFF_C123);
    expect_register(REG_DELAY_OFFSET, 32'h0000_0123, "DELAY_OFFSET with unused bits");
    spi_write(REG_ENERGY_WINDOW, 32'hFFFF_FFFF);
    expect_register(REG_ENERGY_WINDOW, 32'h03FF_03FF, "ENERGY_WINDOW all ones");
    spi_write(REG_PAIR_MASK, 32'hFFFF_FC00);
    expect_register(REG_PAIR_MASK, 32'h0, "PAIR_MASK unused bits");
    spi_write(REG_FRAME_LEN, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_LEN, 32'd2000000, "FRAME_LEN all ones");
    spi_write(REG_FRAME_LEN, 32'd2000001);
    expect_register(REG_FRAME_LEN, 32'd2000000, "FRAME_LEN above 2,000,000");
    spi_write(REG_FRAME_LEN, 32'd2000000);
    expect_register(REG_FRAME_LEN, 32'd2000000, "FRAME_LEN at 2,000,000");
    spi_write(REG_FRAME_LEN, 32'h0);
    expect_register(REG_FRAME_LEN, 32'd1, "FRAME_LEN zero");
    spi_write(REG_FRAME_LEN, 32'hFFE0_0007);
    expect_register(REG_FRAME_LEN, 32'd7, "FRAME_LEN with unused bits");
    spi_write(REG_LANE_ENABLE, 32'hFFFF_FFF5);
    expect_register(REG_LANE_ENABLE, 32'h0000_0005, "LANE_ENABLE pattern");
    spi_write(REG_LANE_ENABLE, 32'h0000_000F);
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after writing ones");
    spi_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    expect_register(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write of 0 to BIST_CTRL");
    spi_write(REG_COUNTER_ADDR, 32'hFFFF_FFFF);
    expect_bits(REG_COUNTER_ADDR, 32'h7FFF_FFFF, 32'h0000_0FFF, "COUNTER_ADDR all ones");
    spi_write(REG_RESET, 32'hFFFF_FFFF);
    expect_register(REG_RESET, 32'h0000_010F, "RESET all ones");
    spi_write(REG_RESET, 32'h0);
    expect_register(REG_RESET, 32'h0, "RESET released");
    clear_wait(1'b0);

    // early chip select after clock 40
    begin
      int rise [6];
      rise = '{1, 10, 25, 49, 60, 200};
      for (int k = 0; k < 6; k++) begin
        spi_write_cs_rise(REG_COINC_WIDTH, 32'(12'h100 + k * 12'h111), rise[k]);
        expect_register(REG_COINC_WIDTH, 32'(12'h100 + k * 12'h111),
                        $sformatf("COINC_WIDTH after spi_cs_n rose %0d ns after clock 40", rise[k]));
      end
    end

    // cut and long transactions
    spi_write(REG_PAIR_MASK, 32'h0000_0155);
    begin
      int cut [3];
      cut = '{8, 20, 39};
      for (int k = 0; k < 3; k++) begin
        spi_raw({1'b1, REG_PAIR_MASK}, 32'h0000_02AA, cut[k], data);
        expect_register(REG_PAIR_MASK, 32'h0000_0155, $sformatf("PAIR_MASK after a write cut at clock %0d", cut[k]));
      end
    end
    spi_raw({1'b0, REG_PAIR_MASK}, 32'h0, 20, data);
    spi_raw({1'b1, REG_PAIR_MASK}, 32'h0000_02AA, 45, data);
    expect_register(REG_PAIR_MASK, 32'h0000_02AA, "PAIR_MASK after a write with 45 clocks");
    spi_raw({1'b0, REG_PAIR_MASK}, 32'h0, 53, data);
    if (data !== 32'h0000_02AA) fail($sformatf("read with 53 clocks gives %h", data));
    spi_raw({1'b0, REG_ID}, 32'h0, 48, data);
    if (data !== 32'h4C43_0001) fail($sformatf("ID %h", data));

    // clocks while deselected
    spi_mosi = 1'b1;
    repeat (12) begin
      #50;
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #100;
    expect_register(REG_PAIR_MASK, 32'h0000_02AA, "PAIR_MASK after clocks with spi_cs_n high");
    spi_write(REG_PAIR_MASK, 32'h0000_0155);
    expect_register(REG_PAIR_MASK, 32'h0000_0155, "PAIR_MASK written after clocks with spi_cs_n high");

    // process monitor
    pmon_check(0);
    pmon_check(7);
    for (int select = 1; select < 7; select++) pmon_check(select);
    spi_write(REG_PMON_CTRL, 32'h0000_000E);
    #100;
    for (int t = 0; t < 500; t++) begin
      #1;
      if (pmon_out !== 1'b0) begin
        fail("pmon_out not low with EN 0");
        break;
      end
    end
    expect_register(REG_PMON_CTRL, 32'h0000_000E, "PMON_CTRL");

    // lane counts saturate: lane 3 holds one time stamp, so the merge takes only its markers and the
    // other lanes drop every item once their FIFOs are full; lane 2 also sees 256 frame errors
    lane_freeze[3] = 1'b1;
    for (int k = 0; k < 64; k++) frame_error(2, 4);
    #345000;
    for (int l = 0; l < 4; l++)
      expect_register(REG_LANE_COUNTS0 + 7'(l), l == 3 ? 32'h0 : l == 2 ? 32'hFF00_0FFF : 32'h0000_0FFF,
                      $sformatf("LANE_COUNTS%0d after overflow and frame errors", l));

    // lane resets clear the counts and restart the FIFOs with lane 3 back in time
    spi_write(REG_RESET, 32'h0000_000F);
    lane_now_ts[3] = lane_now_ts[0];
    lane_last_ts[3] = lane_now_ts[0];
    lane_freeze[3] = 1'b0;
    spi_write(REG_RESET, 32'h0);
    #3000;
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after the lane resets");

    // rst_n in mid-write
    fork
      spi_write(REG_COINC_WIDTH, 32'h0000_0222);
      begin
        #2500;
        apply_reset(30);
      end
    join
    expect_register(REG_COINC_WIDTH, 32'h0000_0140, "COINC_WIDTH after rst_n in mid-write");
    expect_register(REG_PAIR_MASK, 32'h0000_016E, "PAIR_MASK after rst_n");
    expect_register(REG_PMON_CTRL, 32'h0, "PMON_CTRL after rst_n");
    clear_wait(1'b0);
  endtask

  // freeze run: lane 3 holds one timestamp while lanes 0 to 2 send markers and lane 2 some singles, so
  // the merge takes only lane 3's markers and the other FIFOs fill and overflow. Lane resets then start
  // the lanes again at lane 0's time: all four for each length, and then lane 3 alone, so that the merge
  // must order lane 3's new items after the old items still queued in lanes 0 to 2. Whatever the length
  // of the freeze, no item may be dropped as late afterwards, no watchdog may fire, the merge output
  // stays in time order (the merge's own assertion) and the merge must flow again.
  task automatic run_freeze();
    int lengths_us [$];
    bit lane3_only [$];
    int value;
    logic [31:0] early [4];
    logic [31:0] data;
    logic [39:0] rewound;
    string what;
    time_limit_us = 4000;
    lengths_us = '{100, 140, 200, 360, 200};
    lane3_only = '{0, 0, 0, 0, 1};
    if ($value$plusargs("freeze_us=%d", value)) begin
      lengths_us = '{value, value};
      lane3_only = '{0, 1};
    end
    directed_log_start();
    power_up_reset();
    clear_wait(1'b0);
    foreach (lengths_us[k]) begin
      realtime frozen;
      frozen = $realtime;
      what = $sformatf("a freeze of %0d us ended by %s", lengths_us[k],
                       lane3_only[k] ? "the reset of lane 3" : "the resets of all lanes");
      $display("%0.1f ns: lane 3 holds its timestamp for %0d us", frozen, lengths_us[k]);
      lane_freeze[3] = 1'b1;
      for (int e = 0; e < 16; e++) frame_error(2, 1);
      #((lengths_us[k] * 1000.0) - ($realtime - frozen));
      expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, $sformatf("STATUS after a freeze of %0d us", lengths_us[k]));

      spi_write(REG_RESET, lane3_only[k] ? 32'h0000_0008 : 32'h0000_000F);
      for (int l = 0; l < 4; l++) begin
        if (!lane3_only[k] || l == 3) begin
          lane_now_ts[l] = lane_now_ts[0];
          lane_last_ts[l] = lane_now_ts[0];
        end
      end
      lane_freeze[3] = 1'b0;
      spi_write(REG_RESET, 32'h0);
      #3000;
      for (int l = 0; l < 4; l++) begin
        spi_read(REG_LANE_COUNTS0 + 7'(l), early[l]);
        if (early[l][23:12] != 12'd0) fail($sformatf("LANE_COUNTS%0d %h: late drops after %s", l, early[l], what));
        if ((l == 3 || !lane3_only[k]) && early[l] != 32'h0)
          fail($sformatf("LANE_COUNTS%0d %h 3 us after %s", l, early[l], what));
      end
      expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, $sformatf("STATUS 3 us after %s", what));
      expect_register(REG_LANE_ENABLE, 32'h0000_000F, $sformatf("LANE_ENABLE 3 us after %s", what));

      // the merge must flow again: a stalled merge would let the 256-item FIFOs overflow within 21 us
      #30000;
      for (int l = 0; l < 4; l++) begin
        spi_read(REG_LANE_COUNTS0 + 7'(l), data);
        if (data != early[l]) fail($sformatf("LANE_COUNTS%0d %h 33 us after %s, %h at 3 us", l, data, what, early[l]));
      end
      expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, $sformatf("STATUS 33 us after %s", what));

      // the next case starts from cleared counts
      spi_write(REG_RESET, 32'h0000_000F);
      for (int l = 0; l < 4; l++) begin
        lane_now_ts[l] = lane_now_ts[0];
        lane_last_ts[l] = lane_now_ts[0];
      end
      spi_write(REG_RESET, 32'h0);
      spi_write(REG_STATUS, 32'h0000_000F);
      spi_write(REG_LANE_ENABLE, 32'h0000_000F);
      #3000;
    end

    // a datapath reset forgets the merge's last item, so lanes whose time base went back 1 ms resume,
    // and so does rst_n
    for (int restart = 0; restart < 2; restart++) begin
      what = restart == 0 ? "a datapath reset" : "rst_n";
      if (restart == 0) spi_write(REG_RESET, 32'h0000_0100);
      rewound = (lane_now_ts[0] - 40'd64_000_000) & TS_MASK;
      for (int l = 0; l < 4; l++) begin
        lane_now_ts[l] = rewound;
        lane_last_ts[l] = rewound;
      end
      if (restart == 0) spi_write(REG_RESET, 32'h0);
      else apply_reset(30);
      wait_clear();
      for (int wait_us = 3; wait_us <= 33; wait_us += 30) begin
        #(wait_us == 3 ? 3000 : 30000);
        for (int l = 0; l < 4; l++)
          expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0,
                          $sformatf("LANE_COUNTS%0d %0d us after %s with the time base 1 ms back", l, wait_us, what));
        expect_bits(REG_STATUS, 32'h0000_000F, 32'h0,
                    $sformatf("STATUS %0d us after %s with the time base 1 ms back", wait_us, what));
      end
    end
  endtask
