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

