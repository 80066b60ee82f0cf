  // lanes back to markers on lane 0's time base, with nothing queued
  task automatic lanes_quiet();
    for (int l = 0; l < 4; l++) begin
      traffic_on[l] = 1'b0;
      traffic_late[l] = 0;
      lane_queue[l].delete();
      lane_silent[l] = 1'b0;
      lane_freeze[l] = 1'b0;
      lane_creep[l] = 1'b0;
      lane_stamp[l] = 1'b0;
      lane_raw[l] = 1'b0;
      lane_offset_slots[l] = 0;
      lane_now_ts[l] = lane_now_ts[0];
      lane_last_ts[l] = lane_now_ts[0];
    end
    traffic_packed = 1'b0;
  endtask

  task automatic quiet_power_up();
    lanes_quiet();
    directed_log_start();
    power_up_reset();
    directed_defaults();
  endtask

  // the register is read once the command is in, after clock 8, so the read starts 800 ns early
  task automatic read_sampled_at(input logic [6:0] addr, input realtime at, output logic [31:0] data);
    if (at - 800.0 > $realtime) #(at - 800.0 - $realtime);
    spi_read(addr, data);
  endtask

  function automatic logic [39:0] latest_lane_ts();
    logic [39:0] ts;
    ts = lane_last_ts[0];
    for (int l = 1; l < 4; l++) if (ts_before(ts, lane_last_ts[l])) ts = lane_last_ts[l];
    return ts;
  endfunction

  // longest time without a pair record from `from` to `to`, and the records in between
  task automatic pair_gap(input realtime from, input realtime to, output realtime gap, output int count);
    realtime last;
    last = from;
    gap = 0.0;
    count = 0;
    foreach (pair_seen_time[k]) begin
      if (pair_seen_time[k] <= from || pair_seen_time[k] > to) continue;
      if (pair_seen_time[k] - last > gap) gap = pair_seen_time[k] - last;
      last = pair_seen_time[k];
      count++;
    end
    if (to - last > gap) gap = to - last;
  endtask

  // a lane whose last item is a marker holds the merge, which can drop the marker only once a
  // successor comes, so its watchdog must take it out as if it had no head
  task automatic run_watchdog_marker();
    logic [31:0] data;
    realtime marker_end;
    realtime gap;
    int count;
    time_limit_us = longint'($realtime / 1000.0) + 300;
    quiet_power_up();
    clear_wait(1'b0);
    traffic_start(4'hF);
    #5000;

    @(lane_slot_start);
    traffic_on[3] = 1'b0;
    lane_queue[3].delete();
    @(lane_slot_start);
    lane_silent[3] = 1'b1;
    lane_freeze[3] = 1'b1;
    marker_end = $realtime + 80.0;
    if (lane_sent[3].size() == 0 || !lane_sent[3][lane_sent[3].size() - 1][63])
      fail("lane 3 did not end on a marker");
    $display("%0.1f ns: lane 3 stops after a marker", marker_end);

    read_sampled_at(REG_STATUS, marker_end + 500.0, data);
    if (data[3:0] !== 4'h8)
      fail($sformatf("STATUS %h 0.5 us after lane 3 stopped on a marker, expected its watchdog bit alone", data));
    expect_bits(REG_LANE_ENABLE, 32'h0000_000F, 32'h0000_0007, "LANE_ENABLE after lane 3 stopped on a marker");
    #3000;
    pair_gap(marker_end - 1000.0, marker_end + 5000.0, gap, count);
    $display("longest gap between pair records after lane 3 stopped on a marker: %0.1f ns, %0d records", gap, count);
    if (gap > 800.0) fail($sformatf("pair records stopped for %0.1f ns after lane 3 stopped on a marker", gap));
    lane_counts_zero(4'h7, 32'hFFFF_FFFF);
    lanes_quiet();
  endtask

  // a lane that enters the merge behind it drops one late item per slot until it catches up; every
  // drop is lane activity, so the watchdog must not add up the gaps between drops
  task automatic late_entry_check(input string what, input realtime entered, input int first);
    logic [31:0] data;
    int lane3_records;
    #(entered + 3000.0 - $realtime);
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, $sformatf("STATUS 3 us after %s", what));
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, $sformatf("LANE_ENABLE 3 us after %s", what));
    spi_read(REG_LANE_COUNTS0 + 7'd3, data);
    $display("%s: LANE_COUNTS3 %h", what, data);
    if (data[23:12] < 12'd6 || data[23:12] > 12'd13 || data[11:0] != 12'd0)
      fail($sformatf("LANE_COUNTS3 %h after %s, expected 6 to 13 late drops and no overflow", data, what));
    lane_counts_zero(4'h7, 32'hFFFF_FFFF);
    lane3_records = 0;
    for (int k = first; k < pair_seen.size(); k++)
      if (pair_seen_time[k] > entered && (pair_seen[k][61:60] == 2'd3 || pair_seen[k][49:48] == 2'd3)) lane3_records++;
    if (lane3_records == 0) fail($sformatf("no pair record of lane 3 after %s", what));
  endtask

  task automatic run_watchdog_late();
    int first;
    time_limit_us = longint'($realtime / 1000.0) + 300;
    quiet_power_up();
    clear_wait(1'b0);
    traffic_start(4'hF);
    #5000;

    // out by its enable bit, then back 12 slots behind the merge
    spi_write(REG_LANE_ENABLE, 32'h0000_0007);
    @(lane_slot_start);
    lane_now_ts[3] = (lane_now_ts[3] - 40'(12 * SLOT_LSB)) & TS_MASK;
    lane_last_ts[3] = lane_now_ts[3];
    #2000;
    first = pair_seen.size();
    spi_write(REG_LANE_ENABLE, 32'h0000_000F);
    $display("%0.1f ns: lane 3 enabled 12 slots behind the merge", spi_last_rise);
    late_entry_check("lane 3 was enabled 12 slots behind the merge", spi_last_rise, first);

    // the same after a lane reset, since the merge runs ahead while lane 3 is in reset
    spi_write(REG_RESET, 32'h0000_0008);
    spi_write(REG_STATUS, 32'h0000_000F);
    spi_write(REG_LANE_ENABLE, 32'h0000_000F);
    first = pair_seen.size();
    spi_write(REG_RESET, 32'h0000_0000);
    $display("%0.1f ns: lane 3 reset ends 12 slots behind the merge", spi_last_rise);
    late_entry_check("the reset of lane 3 ended 12 slots behind the merge", spi_last_rise, first);
    lanes_quiet();
  endtask

  // after a clear the first item of a lane is furthest away when its link side leaves reset just after
  // a frame beat, and the link clock, 1% slow, takes 1.6 ns longer over the two slots. the lanes start
  // their slots two beats apart, and the clears come 1,529 core cycles apart, which moves each release
  // by 0.14 beats against the link, so 15 clears reach every beat and phase. a watchdog bit, which only
  // rst_n or a write clears, shows any firing.
  localparam int CLEAR_RELEASES = 15;
  localparam int CLEAR_SPACING = 1529;

  task automatic run_watchdog_clear();
    logic [31:0] data;
    realtime first_edge;
    realtime release_at;
    realtime released;
    int count;
    realtime gap;
    time_limit_us = longint'($realtime / 1000.0) + 500;
    quiet_power_up();
    clear_wait(1'b0);
    link_half_ns = 5.05;
    traffic_start(4'hF);
    #2000;

    // each release write has its clock 40 2 ns after a core edge, so that it acts in a known cycle
    @(posedge core_clk);
    first_edge = $realtime + 840 * period_ns;
    for (int k = 0; k < CLEAR_RELEASES; k++) begin
      release_at = first_edge + real'(k) * CLEAR_SPACING * period_ns + 2.0;
      #(release_at - 8300.0 - $realtime);
      spi_write(REG_RESET, 32'h0000_0100);
      if (k == 0) lane_beat_shift = '{0, 2, 4, 6};
      #(release_at - 4000.0 - $realtime);
      spi_write(REG_RESET, 32'h0000_0000);
      if (spi_last_rise < release_at - 0.01 || spi_last_rise > release_at + 0.01) fail($sformatf("release write at %0.3f ns, planned %0.3f ns", spi_last_rise, release_at));
    end
    released = spi_last_rise;
    read_sampled_at(REG_STATUS, released + (CLEAR_CYCLES + 60) * period_ns, data);
    if (data[3:0] !== 4'h0)
      fail($sformatf("STATUS %h after %0d clears that healthy lanes end at every beat of their slot", data,
                     CLEAR_RELEASES));
    expect_register(REG_LANE_ENABLE, 32'h0000_000F, "LANE_ENABLE after clears that end at every beat");

    // a lane that sends nothing after a clear is still taken out, while the others go on
    spi_write(REG_RESET, 32'h0000_0100);
    lane_beat_shift = '{0, 0, 0, 0};
    link_half_ns = 5.0;
    lane_silent[2] = 1'b1;
    spi_write(REG_RESET, 32'h0000_0000);
    released = spi_last_rise;
    read_sampled_at(REG_STATUS, released + (CLEAR_CYCLES + 10) * period_ns + 500.0, data);
    if (data[3:0] !== 4'h4)
      fail($sformatf("STATUS %h 0.5 us after a clear with lane 2 silent, expected its watchdog bit alone", data));
    expect_bits(REG_LANE_ENABLE, 32'h0000_000F, 32'h0000_000B, "LANE_ENABLE after a clear with lane 2 silent");
    #2000;
    pair_gap(released + (CLEAR_CYCLES + 100) * period_ns, $realtime, gap, count);
    if (count < 10 || gap > 800.0)
      fail($sformatf("%0d pair records, longest gap %0.1f ns, after a clear with lane 2 silent", count, gap));
    lanes_quiet();
  endtask

  // a backlog in one lane leaves at one item per two cycles, the FIFO's two-word read, and a backlog
  // in two lanes at one item per cycle; lanes 1 to 3, or 2 and 3, hold one time stamp while it builds,
  // then jump past it. two prompt pairs inside the backlog time its drain at the bus.
  localparam int DRAIN_ITEMS = 72;
  localparam int DRAIN_SKIP = 8;

  task automatic drain_case(input int lanes, output real per_item);
    logic [39:0] base;
    logic [39:0] ts [2][DRAIN_ITEMS];
    logic [9:0] crystal [2][DRAIN_ITEMS];
    logic [63:0] wanted [2];
    realtime seen_at [2];
    int first;
    int between;
    int found;
    per_item = 0.0;
    @(lane_slot_start);
    for (int l = lanes; l < 4; l++) lane_freeze[l] = 1'b1;
    base = latest_lane_ts() + 40'(2 * SLOT_LSB);
    for (int k = 0; k < DRAIN_ITEMS; k++) begin
      ts[0][k] = base + 40'(longint'(k) * SLOT_LSB);
      ts[1][k] = ts[0][k] + 40'd2560;
      crystal[0][k] = 10'd0;
      crystal[1][k] = 10'd0;
    end
    if (lanes == 1) begin
      ts[0][DRAIN_SKIP + 1] = ts[0][DRAIN_SKIP] + 40'd100;
      ts[0][DRAIN_ITEMS - 1] = ts[0][DRAIN_ITEMS - 2] + 40'd100;
      crystal[0][DRAIN_SKIP + 1] = 10'd1;
      crystal[0][DRAIN_ITEMS - 1] = 10'd2;
      wanted[0] = {2'd0, 2'd0, 10'd1, 2'd0, 10'd0, 16'd100, ts[0][DRAIN_SKIP + 1][39:18]};
      wanted[1] = {2'd0, 2'd0, 10'd2, 2'd0, 10'd0, 16'd100, ts[0][DRAIN_ITEMS - 1][39:18]};
      between = DRAIN_ITEMS - DRAIN_SKIP - 2;
    end else begin
      ts[1][DRAIN_SKIP] = ts[0][DRAIN_SKIP] + 40'd100;
      ts[1][DRAIN_ITEMS - 1] = ts[0][DRAIN_ITEMS - 1] + 40'd100;
      crystal[1][DRAIN_SKIP] = 10'd1;
      crystal[1][DRAIN_ITEMS - 1] = 10'd2;
      wanted[0] = {2'd0, 2'd1, 10'd1, 2'd0, 10'd0, 16'd100, ts[1][DRAIN_SKIP][39:18]};
      wanted[1] = {2'd0, 2'd1, 10'd2, 2'd0, 10'd0, 16'd100, ts[1][DRAIN_ITEMS - 1][39:18]};
      between = 2 * (DRAIN_ITEMS - DRAIN_SKIP - 1);
    end
    for (int k = 0; k < DRAIN_ITEMS; k++)
      for (int l = 0; l < lanes; l++) lane_queue[l].push_back({1'b0, 3'd0, crystal[l][k], 10'd500, ts[l][k]});
    first = pair_seen.size();

    while (lane_queue[0].size() > 0 || lane_queue[lanes - 1].size() > 0) @(lane_slot_start);
    @(lane_slot_start);
    #200;
    if (pair_seen.size() != first) fail($sformatf("%0d pair records before the backlog of %0d lanes was released",
                                                  pair_seen.size() - first, lanes));
    for (int l = lanes; l < 4; l++) begin
      lane_now_ts[l] = ts[lanes - 1][DRAIN_ITEMS - 1] + 40'(SLOT_LSB);
      lane_last_ts[l] = lane_now_ts[l];
      lane_freeze[l] = 1'b0;
    end
    for (int i = 0; i < 20 && pair_seen.size() < first + 2; i++) #500;
    #1000;

    found = 0;
    for (int k = first; k < pair_seen.size(); k++) begin
      if (found < 2 && pair_seen[k] === wanted[found]) begin
        seen_at[found] = pair_seen_time[k];
        found++;
      end else begin
        fail($sformatf("pair record %h in the drain of %0d lanes, expected %h", pair_seen[k], lanes,
                       found < 2 ? wanted[found] : 64'h0));
      end
    end
    if (found != 2) begin
      fail($sformatf("%0d of the 2 probe records in the drain of %0d lanes", found, lanes));
      return;
    end
    per_item = (seen_at[1] - seen_at[0]) / period_ns / between;
    $display("backlog of %0d lanes: %0d items in %0.1f ns, %0.3f cycles per item", lanes, between,
             seen_at[1] - seen_at[0], per_item);
  endtask

  task automatic run_drain();
    real one;
    real two;
    time_limit_us = longint'($realtime / 1000.0) + 200;
    quiet_power_up();
    spi_write(REG_PAIR_MASK, 32'h0000_0003);
    clear_wait(1'b0);
    #1000;
    drain_case(1, one);
    drain_case(2, two);
    $display("FIGURE drain_one_lane_cycles %.3f", one);
    $display("FIGURE drain_two_lanes_cycles %.3f", two);
    if (one > 2.15) fail($sformatf("one lane's backlog left at %0.3f cycles per item, limit 2.15", one));
    if (two > 1.1) fail($sformatf("two lanes' backlog left at %0.3f cycles per item, limit 1.1", two));
    lane_counts_zero(4'hF, 32'hFFFF_FFFF);
    expect_bits(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after the drains");
    lanes_quiet();
  endtask

  // clusters of 16 singles, 20 LSB apart, one cluster every D + 300 LSB: each arrival matches the
  // earlier members of its cluster in the prompt window and the rest of the window, the cluster before,
  // in the delayed one, so pair_gen stays behind. D then changes from 3,200 to 0 while matches made
  // with the old offset wait, and every delayed record must still carry d - D of its own match.
  localparam int OFFSET_CLUSTERS = 6;
  localparam int OFFSET_STEP = 20;
  localparam int OFFSET_OLD = 3200;
  localparam int OFFSET_WIDTH = 640;

  task automatic run_offset_change();
    logic [39:0] base;
    logic [39:0] ts;
    logic [39:0] ts_of [logic [11:0]];
    logic [39:0] difference;
    logic [63:0] word;
    logic [15:0] field;
    realtime changed;
    int first;
    int old_records;
    int old_after;
    int new_records;
    int prompt_records;
    int bad;
    time_limit_us = longint'($realtime / 1000.0) + 300;
    quiet_power_up();
    spi_write(REG_COINC_WIDTH, 32'(OFFSET_WIDTH));
    spi_write(REG_DELAY_OFFSET, 32'(OFFSET_OLD));
    spi_write(REG_PAIR_MASK, 32'h0000_03FF);
    clear_wait(1'b0);
    #1000;

    @(lane_slot_start);
    first = pair_seen.size();
    base = latest_lane_ts() + 40'(2 * SLOT_LSB);
    for (int c = 0; c < OFFSET_CLUSTERS; c++)
      for (int i = 0; i < 16; i++) begin
        ts = base + 40'(c * (OFFSET_OLD + 15 * OFFSET_STEP) + i * OFFSET_STEP);
        lane_queue[i % 4].push_back({1'b0, 3'd0, 10'(c * 16 + i), 10'd500, ts});
        ts_of[{2'(i % 4), 10'(c * 16 + i)}] = ts;
      end
    #3000;
    spi_write(REG_DELAY_OFFSET, 32'd0);
    changed = spi_last_rise;
    $display("%0.1f ns: DELAY_OFFSET from %0d to 0 with pair_gen behind", changed, OFFSET_OLD);
    wait_output_quiet();

    old_records = 0;
    old_after = 0;
    new_records = 0;
    prompt_records = 0;
    bad = 0;
    for (int k = first; k < pair_seen.size(); k++) begin
      word = pair_seen[k];
      field = word[37:22];
      if (!ts_of.exists(word[61:50]) || !ts_of.exists(word[49:38])) begin
        bad++;
        if (bad <= 5) fail($sformatf("pair record %h names a single that was not sent", word));
        continue;
      end
      difference = (ts_of[word[61:50]] - ts_of[word[49:38]]) & TS_MASK;
      if (word[21:0] !== ts_of[word[61:50]][39:18]) begin
        bad++;
        if (bad <= 5) fail($sformatf("pair record %h has the wrong arrival time", word));
      end else if (word[63:62] == 2'd0) begin
        if (difference < 40'(OFFSET_WIDTH) && field == difference[15:0]) prompt_records++;
        else begin
          bad++;
          if (bad <= 5) fail($sformatf("prompt record %h for d = %0d", word, difference));
        end
      end else if (difference >= 40'(OFFSET_OLD) && difference < 40'(OFFSET_OLD + OFFSET_WIDTH) &&
                   field == 16'(difference - 40'(OFFSET_OLD))) begin
        old_records++;
        if (pair_seen_time[k] > changed + 1000.0) old_after++;
      end else if (difference < 40'(OFFSET_WIDTH) && field == difference[15:0]) begin
        new_records++;
      end else begin
        bad++;
        if (bad <= 5)
          fail($sformatf("delayed record %h at %0.1f ns has time difference %0d for d = %0d, neither d - %0d nor d - 0",
                         word, pair_seen_time[k], field, difference, OFFSET_OLD));
      end
    end
    $display("offset change: %0d prompt, %0d delayed with the old offset (%0d formed after the change), %0d with the new, %0d wrong",
             prompt_records, old_records, old_after, new_records, bad);
    if (bad > 5) fail($sformatf("%0d wrong pair records in all", bad));
    if (old_after == 0 || new_records == 0)
      fail("the offset change did not fall while delayed records of the old offset were still formed");
    lanes_quiet();
  endtask
