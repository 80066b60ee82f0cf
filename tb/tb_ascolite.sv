`timescale 1ns/1ps

module tb_ascolite;

  localparam int SLOT_LSB = 5120;
  localparam logic [39:0] TS_MASK = 40'hFF_FFFF_FFFF;

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] lane_data [4];
  logic lane_frame [4];
  wire spi_miso;
  wire [15:0] out_data;
  wire out_valid;
  wire out_clk;
  wire pmon_out;

  ascolite dut (
    .lane0_data(lane_data[0]),
    .lane0_frame(lane_frame[0]),
    .lane1_data(lane_data[1]),
    .lane1_frame(lane_frame[1]),
    .lane2_data(lane_data[2]),
    .lane2_frame(lane_frame[2]),
    .lane3_data(lane_data[3]),
    .lane3_frame(lane_frame[3]),
    .link_clk(link_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .pmon_out(pmon_out),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // run settings
  string test_name;
  bit trace = 1'b0;
  int seed = 1;
  real period_ns = 10.0;
  real link_phase_ns;
  real link_half_ns = 5.0;
  int errors = 0;
  longint time_limit_us = 2000;
  int unsigned random_state;

  // the count goes on after 40 messages, so that a stuck output cannot flood the log
  task automatic fail(input string text);
    if (errors < 40) $display("BENCH FAIL: %s (at %0t)", text, $time);
    if (errors == 40) $display("BENCH FAIL: further messages suppressed");
    errors++;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // clocks, each set up from the plusargs in its own block, since initial blocks run in any order
  function automatic real read_period();
    real value;
    value = 10.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  function automatic int read_seed();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  initial begin
    seed = read_seed();
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
  end

  initial begin
    period_ns = read_period();
    #(period_ns / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    link_phase_ns = (((read_seed() * 7919) % 1000) + 1) / 100.0;
    #(link_phase_ns);
    forever begin
      link_clk = ~link_clk;
      #(link_half_ns);
    end
  end

  // spi host, mode 0 with the 8 dummy clocks of a read
  bit spi_busy = 1'b0;

  task automatic spi_start();
    while (spi_busy) #10;
    spi_busy = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    #50;
  endtask

  task automatic spi_clock(input logic mosi_bit, output logic miso_bit);
    spi_mosi = mosi_bit;
    #50;
    miso_bit = spi_miso;
    spi_sclk = 1'b1;
    #50;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_stop();
    spi_mosi = 1'b0;
    #50;
    spi_cs_n = 1'b1;
    #100;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    logic [39:0] word;
    logic unused;
    word = {1'b1, addr, data};
    spi_start();
    for (int i = 39; i >= 0; i--) spi_clock(word[i], unused);
    spi_stop();
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    logic [7:0] command;
    logic bit_in;
    command = {1'b0, addr};
    data = '0;
    spi_start();
    for (int n = 1; n <= 48; n++) begin
      spi_clock(n <= 8 ? command[8 - n] : 1'b0, bit_in);
      if (n >= 17) data = {data[30:0], bit_in};
    end
    spi_stop();
  endtask

  task automatic spi_write_cs_rise(input logic [6:0] addr, input logic [31:0] data, input int cs_rise_ns);
    logic [39:0] word;
    logic unused;
    word = {1'b1, addr, data};
    spi_start();
    for (int i = 39; i >= 1; i--) spi_clock(word[i], unused);
    spi_mosi = word[0];
    #50;
    spi_sclk = 1'b1;
    if (cs_rise_ns < 50) begin
      #(cs_rise_ns);
      spi_cs_n = 1'b1;
      #(50 - cs_rise_ns);
      spi_sclk = 1'b0;
    end else begin
      #50;
      spi_sclk = 1'b0;
      #(cs_rise_ns - 50);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #100;
    spi_busy = 1'b0;
  endtask

  // resets
  task automatic apply_reset(input int low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // rst_n starts low, and the asynchronous clear of flops without a running clock acts in
  // simulation only on a falling edge
  task automatic reset_from_start();
    if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      spi_cs_n = 1'b0;
      #1;
    end
    // the spi transfer clear is rst_n and spi_cs_n together, so it needs its own falling edge
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    apply_reset(100);
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    repeat (1100) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      spi_read(7'h03, status);
      if (!status[8]) return;
    end
    fail("counter clear still running after 1,100 cycles and eight STATUS reads");
  endtask

  // lane drivers
  logic [63:0] lane_queue [4][$];
  logic [39:0] lane_now_ts [4];
  logic [39:0] lane_last_ts [4];
  int lane_offset_slots [4];
  bit lane_silent [4];
  bit lane_freeze [4];
  bit lane_creep [4];
  bit lane_stamp [4];
  bit lane_raw [4];
  logic [7:0] lane_raw_data [4];
  logic lane_raw_frame [4];
  bit lane_log_markers [4];
  logic [63:0] lane_sent [4][$];
  realtime lane_sent_time [4][$];
  longint lane_slot_count [4];
  longint lane_singles_sent [4];
  logic [63:0] lane_item [4];
  bit lane_item_valid [4];
  int lane_beat = 0;
  event lane_slot_start;

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = 8'h00;
      lane_frame[l] = 1'b0;
      lane_now_ts[l] = '0;
      lane_last_ts[l] = '0;
      lane_offset_slots[l] = 0;
      lane_silent[l] = 1'b0;
      lane_freeze[l] = 1'b0;
      lane_creep[l] = 1'b0;
      lane_stamp[l] = 1'b0;
      lane_raw[l] = 1'b0;
      lane_raw_data[l] = 8'h00;
      lane_raw_frame[l] = 1'b0;
      lane_log_markers[l] = 1'b0;
      lane_slot_count[l] = 0;
      lane_singles_sent[l] = 0;
      lane_item[l] = '0;
      lane_item_valid[l] = 1'b0;
    end
  end

  // signed modular compare on 40-bit timestamps
  function automatic bit ts_before(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] diff;
    diff = (a - b) & TS_MASK;
    return diff[39];
  endfunction

  function automatic logic [63:0] next_lane_item(input int l);
    logic [63:0] item;
    logic [39:0] ts;
    if (lane_queue[l].size() > 0) begin
      item = lane_queue[l].pop_front();
      if (lane_stamp[l] && !item[63]) item[39:0] = (item[39:0] + lane_now_ts[l]) & TS_MASK;
      if (lane_stamp[l] && item[63]) item[39:0] = lane_now_ts[l];
    end else if (lane_creep[l]) begin
      ts = lane_last_ts[0];
      for (int k = 1; k < 4; k++) if (ts_before(ts, lane_last_ts[k])) ts = lane_last_ts[k];
      item = {1'b1, 23'd0, (ts + 40'd1) & TS_MASK};
    end else begin
      ts = (lane_now_ts[l] - 40'(longint'(lane_offset_slots[l]) * SLOT_LSB)) & TS_MASK;
      if (ts_before(ts, lane_last_ts[l])) ts = lane_last_ts[l];
      item = {1'b1, 23'd0, ts};
    end
    return item;
  endfunction

  // a lane's slot starts at the beat of its shift, which changes only while the lanes are in reset
  int lane_beat_shift [4] = '{0, 0, 0, 0};

  always @(posedge link_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_beat == lane_beat_shift[l]) begin
        lane_slot_count[l]++;
        if (!lane_freeze[l]) lane_now_ts[l] = (lane_now_ts[l] + SLOT_LSB) & TS_MASK;
        lane_item_valid[l] = !lane_silent[l];
        if (!lane_silent[l]) begin
          lane_item[l] = next_lane_item(l);
          lane_last_ts[l] = lane_item[l][39:0];
          if (!lane_item[l][63]) lane_singles_sent[l]++;
          if (!lane_item[l][63] || lane_log_markers[l]) begin
            lane_sent[l].push_back(lane_item[l]);
            lane_sent_time[l].push_back($realtime);
          end
        end
      end
    end
    if (lane_beat == 0) -> lane_slot_start;
    for (int l = 0; l < 4; l++) begin
      int beat;
      beat = (lane_beat + 8 - lane_beat_shift[l]) % 8;
      if (lane_raw[l]) begin
        lane_data[l] <= lane_raw_data[l];
        lane_frame[l] <= lane_raw_frame[l];
      end else if (lane_item_valid[l]) begin
        lane_data[l] <= lane_item[l][63 - 8 * beat -: 8];
        lane_frame[l] <= (beat == 0);
      end else begin
        lane_data[l] <= 8'h00;
        lane_frame[l] <= 1'b0;
      end
    end
    lane_beat = (lane_beat + 1) % 8;
  end

  // lane pin activity over the virus window
  bit virus_window = 1'b0;
  longint lane_pin_toggles [4] = '{0, 0, 0, 0};
  longint lane_singles_in [4] = '{0, 0, 0, 0};
  logic [7:0] lane_data_before [4];
  longint window_link_cycles = 0;

  always @(posedge link_clk) begin
    if (virus_window) begin
      window_link_cycles++;
      for (int l = 0; l < 4; l++) begin
        lane_pin_toggles[l] += $countones(lane_data[l] ^ lane_data_before[l]);
        if (lane_frame[l] === 1'b1 && lane_data[l][7] === 1'b0) lane_singles_in[l]++;
      end
    end
    for (int l = 0; l < 4; l++) lane_data_before[l] = lane_data[l];
  end

  // output monitor
  logic [63:0] pair_seen [$];
  logic [63:0] rate_seen [$];
  realtime pair_seen_time [$];
  realtime rate_seen_time [$];
  longint out_valid_cycles = 0;
  longint out_cycles = 0;
  logic [63:0] record_word;
  int record_beat = 0;
  realtime record_start;

  always @(negedge rst_n) record_beat = 0;

  always @(posedge out_clk) begin
    if (rst_n) begin
      out_cycles++;
      if (out_valid === 1'b1) begin
        out_valid_cycles++;
        if (record_beat == 0) record_start = $realtime;
        record_word = {record_word[47:0], out_data};
        record_beat++;
        if (record_beat == 4) begin
          record_beat = 0;
          if (record_word[63:62] < 2'd2) begin
            pair_seen.push_back(record_word);
            pair_seen_time.push_back(record_start);
          end else begin
            rate_seen.push_back(record_word);
            rate_seen_time.push_back(record_start);
            if (trace && record_word[63:62] == 2'd3)
              $display("%0t: frame record %h after %0d pair records", $time, record_word, pair_seen.size());
          end
        end
      end else begin
        if (out_valid !== 1'b0) fail("out_valid unknown after reset");
        if (record_beat != 0) fail($sformatf("out_valid fell after beat %0d of a record", record_beat));
        if (out_data !== 16'h0000) fail($sformatf("out_data %h while out_valid is low", out_data));
        record_beat = 0;
      end
    end
  end

  task automatic clear_seen();
    pair_seen.delete();
    rate_seen.delete();
    pair_seen_time.delete();
    rate_seen_time.delete();
  endtask

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_RESET = 7'h01;
  localparam logic [6:0] REG_LANE_ENABLE = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_COINC_WIDTH = 7'h04;
  localparam logic [6:0] REG_DELAY_OFFSET = 7'h05;
  localparam logic [6:0] REG_ENERGY_WINDOW = 7'h06;
  localparam logic [6:0] REG_PAIR_MASK = 7'h07;
  localparam logic [6:0] REG_FRAME_LEN = 7'h08;
  localparam logic [6:0] REG_FRAME_STATUS = 7'h09;
  localparam logic [6:0] REG_LANE_COUNTS0 = 7'h0A;
  localparam logic [6:0] REG_PAIR_DROPS = 7'h0E;
  localparam logic [6:0] REG_COUNTER_ADDR = 7'h10;
  localparam logic [6:0] REG_COUNTER_LO = 7'h11;
  localparam logic [6:0] REG_COUNTER_HI = 7'h12;
  localparam logic [6:0] REG_SECTOR_SINGLES0 = 7'h14;
  localparam logic [6:0] REG_DELAYED_TOTAL = 7'h18;
  localparam logic [6:0] REG_BIST_CTRL = 7'h20;
  localparam logic [6:0] REG_BIST_STATUS = 7'h21;
  localparam logic [6:0] REG_PMON_CTRL = 7'h22;

  task automatic expect_register(input logic [6:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    spi_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic datapath_reset();
    spi_write(REG_RESET, 32'h0000_0100);
    spi_write(REG_RESET, 32'h0000_0000);
    wait_clear();
  endtask

  // model-checked case runs
  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int EXPECT_HEADER = 16;

  logic [63:0] stim [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];
  logic [31:0] case_sector_singles [4];
  logic [31:0] case_delayed_total;
  longint case_offered;
  int case_pair_missing;

  function automatic logic [5:0] frame_flags(input logic [63:0] record);
    return record[45:40];
  endfunction

  function automatic logic [39:0] record_arrival_ts(input logic [63:0] record);
    return {record[21:0], 18'd0};
  endfunction

  // a two-state simulator leaves a missing file as zeros, so each file opens with a tag
  localparam logic [63:0] CASE_TAG = 64'h4153_434F_4C49_5445;

  task automatic case_load(input string path, output bit ok);
    stim[0] = '0;
    expected[0] = '0;
    $readmemh({path, "stim.hex"}, stim);
    $readmemh({path, "expect.hex"}, expected);
    ok = stim[0] === CASE_TAG && expected[0] === CASE_TAG;
    if (!ok) fail({"case files missing or unreadable in ", path});
  endtask

  // markers run in time up to start_ts while the chip is reset and configured
  logic [39:0] hold_ts;

  task automatic hold_lanes(input logic [39:0] start_ts);
    hold_ts = start_ts;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_freeze[l] = 1'b0;
      lane_creep[l] = 1'b0;
      lane_silent[l] = 1'b0;
      lane_stamp[l] = 1'b0;
      lane_raw[l] = 1'b0;
      lane_log_markers[l] = 1'b1;
      lane_offset_slots[l] = 0;
      lane_now_ts[l] = start_ts - 40'd12_800_000;
      lane_last_ts[l] = lane_now_ts[l];
    end
  endtask

  // every lane repeats the marker at hold_ts from the datapath reset on, so that frame 0 starts
  // exactly there. equal markers pile up behind lane 0, and traffic must follow within 20 us.
  task automatic restart_frames();
    spi_write(REG_RESET, 32'h0000_0100);
    for (int l = 0; l < 4; l++) begin
      lane_freeze[l] = 1'b1;
      lane_now_ts[l] = hold_ts;
    end
    spi_write(REG_RESET, 32'h0000_0000);
    wait_clear();
    clear_seen();
    for (int l = 0; l < 4; l++) begin
      lane_sent[l].delete();
      lane_sent_time[l].delete();
    end
  endtask

  task automatic case_setup(output int position);
    int writes;
    writes = int'(stim[1]);
    position = 2 + writes;
    hold_lanes(stim[position + 8][39:0]);
    reset_from_start();
    wait_clear();
    expect_register(REG_ID, 32'h4C43_0001, "ID");
    for (int i = 2; i < 2 + writes; i++) spi_write(stim[i][38:32], stim[i][31:0]);
    restart_frames();
  endtask

  task automatic case_send(input int position, output longint last_slot);
    int count [4];
    int offset [4];
    int index;
    longint slots;
    for (int l = 0; l < 4; l++) begin
      count[l] = int'(stim[position + l]);
      offset[l] = int'(stim[position + 4 + l]);
    end
    index = position + 9;
    @(lane_slot_start);
    slots = 0;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < offset[l]; k++) lane_queue[l].push_back({1'b1, 23'd0, lane_now_ts[l]});
      for (int k = 0; k < count[l]; k++) lane_queue[l].push_back(stim[index + k]);
      lane_creep[l] = 1'b1;
      index += count[l];
      if (offset[l] + count[l] > slots) slots = offset[l] + count[l];
    end
    last_slot = lane_slot_count[0] + slots;
  endtask

  // a late lane releases a burst of arrivals at the very end of its list
  task automatic wait_output_quiet();
    int total;
    for (int i = 0; i < 200; i++) begin
      total = pair_seen.size() + rate_seen.size();
      #2000;
      if (pair_seen.size() + rate_seen.size() == total) return;
    end
    fail("the output bus did not go quiet");
  endtask

  task automatic case_check(input longint last_slot);
    int pair_count;
    int record_count;
    int frame_count;
    int base;
    int seen;
    int missing_in_frame [$];
    logic [39:0] frame_start [$];
    logic [63:0] model_record;
    logic [63:0] dut_record;
    logic [31:0] data;
    bit flag_drop [$];

    pair_count = int'(expected[1]);
    record_count = int'(expected[2]);
    frame_count = int'(expected[3]);
    case_offered = longint'(expected[4]);
    base = EXPECT_HEADER;

    // traffic and the last pass
    while (lane_slot_count[0] < last_slot) @(lane_slot_start);
    for (int us = 0; rate_seen.size() < record_count && us < 300; us++) #1000;
    wait_output_quiet();
    if (rate_seen.size() != record_count)
      fail($sformatf("%0d frame and rate records seen, expected %0d", rate_seen.size(), record_count));

    // arrivals leave the merge in time order
    for (int i = 1; i < pair_seen.size(); i++)
      if (22'(pair_seen[i][21:0] - pair_seen[i - 1][21:0]) >= 22'h20_0000)
        fail($sformatf("pair record %0d has an arrival older than the record before it", i));

    // pair records: the seen list must be the model's with only drops taken out
    seen = 0;
    case_pair_missing = 0;
    for (int i = 0; i < record_count; i++)
      if (expected[base + pair_count + i][63:62] == 2'd3) frame_start.push_back(expected[base + pair_count + i][39:0]);
    frame_start.push_back(expected[10][39:0]);
    for (int f = 0; f <= frame_count; f++) missing_in_frame.push_back(0);
    for (int i = 0; i < pair_count; i++) begin
      model_record = expected[base + i];
      if (seen < pair_seen.size() && pair_seen[seen] === model_record) begin
        seen++;
      end else begin
        case_pair_missing++;
        if (trace) $display("missing pair record %0d: %h", i, model_record);
        for (int f = frame_count; f >= 0; f--)
          if (!ts_before(record_arrival_ts(model_record), frame_start[f])) begin
            missing_in_frame[f]++;
            break;
          end
      end
    end
    if (seen != pair_seen.size())
      fail($sformatf("pair record %0d (%h) is not in the model's order; %0d of %0d matched",
                     seen, pair_seen[seen], seen, pair_count));
    spi_read(REG_PAIR_DROPS, data);
    if (data != case_pair_missing)
      fail($sformatf("PAIR_DROPS %0d, but %0d model pair records are missing", data, case_pair_missing));

    // frame and rate records
    for (int i = 0; i < record_count && i < rate_seen.size(); i++) begin
      model_record = expected[base + pair_count + i];
      dut_record = rate_seen[i];
      if (model_record[63:62] == 2'd3) begin
        if ({dut_record[63:46], dut_record[39:0]} !== {model_record[63:46], model_record[39:0]})
          fail($sformatf("frame record %0d is %h, expected %h", flag_drop.size(), dut_record, model_record));
        if (dut_record[42] !== model_record[42])
          fail($sformatf("frame %0d saturation flag %b, expected %b", flag_drop.size(), dut_record[42], model_record[42]));
        if (dut_record[40] || dut_record[43] || dut_record[44] || dut_record[45])
          fail($sformatf("frame %0d flags %b with healthy lanes and no overrun", flag_drop.size(), frame_flags(dut_record)));
        flag_drop.push_back(dut_record[41]);
      end else if (dut_record !== model_record) begin
        fail($sformatf("rate record %0d is %h, expected %h", i, dut_record, model_record));
      end
    end

    // a drop near a boundary may be flagged in the following frame
    for (int f = 0; f < flag_drop.size(); f++) begin
      if (flag_drop[f] && missing_in_frame[f] == 0 && (f == 0 || missing_in_frame[f - 1] == 0))
        fail($sformatf("frame %0d has the pair drop flag but lost no record", f));
      if (missing_in_frame[f] > 0 && !flag_drop[f] && !(f + 1 < flag_drop.size() && flag_drop[f + 1]))
        fail($sformatf("frame %0d lost %0d pair records without the drop flag", f, missing_in_frame[f]));
    end

    // registers of the last ended frame
    for (int s = 0; s < 4; s++) begin
      spi_read(REG_SECTOR_SINGLES0 + 7'(s), case_sector_singles[s]);
      if (case_sector_singles[s] !== expected[5 + s][31:0])
        fail($sformatf("SECTOR_SINGLES%0d %0d, expected %0d", s, case_sector_singles[s], expected[5 + s][31:0]));
    end
    spi_read(REG_DELAYED_TOTAL, case_delayed_total);
    if (case_delayed_total !== expected[9][31:0])
      fail($sformatf("DELAYED_TOTAL %0d, expected %0d", case_delayed_total, expected[9][31:0]));
    for (int l = 0; l < 4; l++) expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0, $sformatf("LANE_COUNTS%0d", l));
    expect_register(REG_STATUS, 32'h0, "STATUS after traffic");

    // running frame in the current half, the pass cleared the other
    expect_register(REG_FRAME_STATUS, {15'd0, expected[11][0], expected[11][15:0]}, "FRAME_STATUS");
    for (int p = 12; p < 16; p++)
      if (expected[p][63]) check_counter(expected[p][61:60], expected[p][59:50], expected[11][0], expected[p][31:16], expected[p][15:0]);
  endtask

  task automatic check_counter(input logic [1:0] sector, input logic [9:0] crystal, input logic half,
                               input logic [15:0] singles, input logic [15:0] delayed);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] wanted;
    spi_write(REG_COUNTER_ADDR, {20'd0, sector, crystal});
    status = '0;
    for (int i = 0; i < 4 && !status[31]; i++) spi_read(REG_COUNTER_ADDR, status);
    if (!status[31] || status[11:0] !== {sector, crystal}) begin
      fail($sformatf("COUNTER_ADDR reads %h after a read of sector %0d crystal %0d", status, sector, crystal));
      return;
    end
    spi_read(REG_COUNTER_LO, low);
    spi_read(REG_COUNTER_HI, high);
    wanted = half ? {delayed, singles, 32'd0} : {32'd0, delayed, singles};
    if ({high, low} !== wanted)
      fail($sformatf("counter of sector %0d crystal %0d is %h, expected %h", sector, crystal, {high, low}, wanted));
  endtask

  task automatic run_case(input string path);
    bit ok;
    int position;
    longint last_slot;
    case_load(path, ok);
    if (!ok) return;
    case_setup(position);
    case_send(position, last_slot);
    case_check(last_slot);
  endtask

  `include "tb_directed.svh"
  `include "tb_flow.svh"

  // a prompt pair sent with every other lane ahead, timed from the last lane beat to the first bus beat
  task automatic merge_latency_probe(output real cycles);
    logic [39:0] start;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] wanted;
    int seen_before;
    realtime last_beat;
    start = lane_last_ts[0];
    for (int l = 1; l < 4; l++) if (ts_before(start, lane_last_ts[l])) start = lane_last_ts[l];
    start = start + 2 * SLOT_LSB;
    first = {1'b0, 3'd0, 10'd17, 10'd500, start};
    second = {1'b0, 3'd0, 10'd901, 10'd510, start + 40'd100};
    wanted = {2'd0, 2'd1, 10'd901, 2'd0, 10'd17, 16'd100, second[39:18]};
    seen_before = pair_seen.size();
    @(lane_slot_start);
    lane_queue[0].push_back(first);
    lane_queue[0].push_back({1'b1, 23'd0, start + 40'(10 * SLOT_LSB)});
    lane_queue[1].push_back({1'b1, 23'd0, start + 40'd50});
    lane_queue[1].push_back(second);
    lane_queue[2].push_back({1'b1, 23'd0, start + 40'(10 * SLOT_LSB)});
    lane_queue[3].push_back({1'b1, 23'd0, start + 40'(10 * SLOT_LSB)});
    for (int i = 0; i < 100 && pair_seen.size() == seen_before; i++) #100;
    if (pair_seen.size() != seen_before + 1) begin
      fail($sformatf("latency probe gave %0d pair records, expected 1", pair_seen.size() - seen_before));
      cycles = 0.0;
      return;
    end
    if (pair_seen[seen_before] !== wanted)
      fail($sformatf("latency probe record %h, expected %h", pair_seen[seen_before], wanted));
    last_beat = 0.0;
    foreach (lane_sent[1][i]) if (lane_sent[1][i] === second) last_beat = lane_sent_time[1][i] + 80.0;
    cycles = (pair_seen_time[seen_before] - last_beat) / period_ns;
  endtask

  task automatic run_workload();
    longint accepted;
    real cycles;
    real worst;
    time_limit_us = 1500;
    run_case("tests/cases/workload/");
    if (errors != 0 && case_offered == 0) return;

    accepted = 0;
    for (int s = 0; s < 4; s++) accepted += case_sector_singles[s];
    if (case_offered > 0) $display("FIGURE singles_msps %.2f", 50.0 * accepted / case_offered);
    if (accepted != case_offered)
      fail($sformatf("%0d of %0d offered singles reached the window", accepted, case_offered));

    worst = 0.0;
    for (int probe = 0; probe < 4; probe++) begin
      merge_latency_probe(cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE merge_latency_cycles %0d", int'(worst + 0.5));
  endtask

  task automatic wait_lanes_empty(input int limit_us);
    for (int us = 0; us < limit_us; us++) begin
      if (lane_queue[0].size() == 0 && lane_queue[1].size() == 0 &&
          lane_queue[2].size() == 0 && lane_queue[3].size() == 0) return;
      #1000;
    end
    fail("lane queues not sent in time");
  endtask

  function automatic realtime first_sent_at_or_after(input int l, input logic [39:0] ts);
    for (int i = 0; i < lane_sent[l].size(); i++)
      if (!ts_before(lane_sent[l][i][39:0], ts)) return lane_sent_time[l][i];
    return -1.0;
  endfunction

  task automatic run_r1();
    time_limit_us = 600;
    run_case("tests/cases/r1/");
  endtask

  task automatic run_r2();
    time_limit_us = 900;
    run_case("tests/cases/r2/");
  endtask

  // prompt and delayed rates of the uncorrelated crystals (0 to 15) must agree within statistics
  task automatic check_prompt_delayed_balance();
    int prompt;
    int delayed;
    real limit;
    prompt = 0;
    delayed = 0;
    foreach (pair_seen[i])
      if (pair_seen[i][59:50] < 16 && pair_seen[i][47:38] < 16) begin
        if (pair_seen[i][63:62] == 2'd0) prompt++;
        else delayed++;
      end
    limit = 4.0 * $sqrt(real'(prompt + delayed));
    $display("uncorrelated singles: %0d prompt and %0d delayed records", prompt, delayed);
    if (prompt < 100 || delayed < 100)
      fail($sformatf("too few uncorrelated pairs (%0d prompt, %0d delayed)", prompt, delayed));
    if ((prompt > delayed ? prompt - delayed : delayed - prompt) > limit)
      fail($sformatf("prompt %0d and delayed %0d differ by more than %.0f", prompt, delayed, limit));
  endtask

  // a full pair FIFO must neither hold back the merge nor take rate records' half of the bus
  task automatic check_wide_window_bus(input longint frame_lsb);
    int frames;
    int pairs_between;
    int next_pair;
    logic [39:0] boundary;
    realtime closed;
    realtime sent;
    frames = 0;
    for (int i = 0; i < rate_seen.size(); i++) begin
      if (rate_seen[i][63:62] != 2'd3) continue;
      frames++;
      if (!rate_seen[i][41]) fail($sformatf("frame record %0d lacks the pair drop flag", frames - 1));
      boundary = rate_seen[i][39:0] + 40'(frame_lsb);
      closed = 0.0;
      for (int l = 0; l < 4; l++) begin
        sent = first_sent_at_or_after(l, boundary);
        if (sent > closed) closed = sent;
      end
      if (closed <= 0.0 || rate_seen_time[i] - closed > 3000.0)
        fail($sformatf("frame record %0d came %.0f ns after its boundary was sent", frames - 1, rate_seen_time[i] - closed));

      // the fit runs between the frame record and the first rate record
      if (i + 1 >= rate_seen.size()) continue;
      next_pair = 0;
      while (next_pair < pair_seen_time.size() && pair_seen_time[next_pair] < rate_seen_time[i + 1]) next_pair++;
      for (int j = i + 1; j < i + 200 && j + 1 < rate_seen.size() && rate_seen[j + 1][63:62] == 2'd2; j++) begin
        pairs_between = 0;
        while (next_pair < pair_seen_time.size() && pair_seen_time[next_pair] < rate_seen_time[j + 1]) begin
          pairs_between++;
          next_pair++;
        end
        if (pairs_between > 1)
          fail($sformatf("%0d pair records between rate records %0d and %0d", pairs_between, j, j + 1));
      end
    end
    if (frames == 0) fail("no frame record in the wide window case");
  endtask

  // an arrival whose 16th entry back matches and whose 17th would, in the prompt and then in the
  // delayed window. only sectors 0 and 1 form a pair, the 15 entries between come from sectors 2 and 3,
  // and every energy passes the gate, so the 16th entry gives the only record and the 17th lies in the
  // history, which is never tested.
  task automatic check_window_depth();
    logic [39:0] start_ts;
    logic [39:0] prompt_ts;
    logic [39:0] delayed_ts;
    logic [63:0] wanted [2];
    logic [31:0] drops;
    start_ts = 40'h20_0000_0000;
    prompt_ts = start_ts + 40'(10 * SLOT_LSB);
    delayed_ts = prompt_ts + 40'd100_000;
    hold_lanes(start_ts);
    reset_from_start();
    wait_clear();
    spi_write(REG_COINC_WIDTH, 32'd4095);
    spi_write(REG_DELAY_OFFSET, 32'd6400);
    spi_write(REG_ENERGY_WINDOW, 32'h03FF_0000);
    spi_write(REG_PAIR_MASK, 32'h0000_0002);
    restart_frames();

    @(lane_slot_start);
    lane_queue[1].push_back({1'b0, 3'd0, 10'd117, 10'd500, prompt_ts - 40'd200});
    lane_queue[1].push_back({1'b0, 3'd0, 10'd116, 10'd500, prompt_ts - 40'd190});
    for (int i = 1; i <= 15; i++)
      lane_queue[2 + i % 2].push_back({1'b0, 3'd0, 10'(300 + i), 10'd500, prompt_ts - 40'd190 + 40'(12 * i)});
    lane_queue[0].push_back({1'b0, 3'd0, 10'd101, 10'd500, prompt_ts});

    lane_queue[1].push_back({1'b0, 3'd0, 10'd217, 10'd500, delayed_ts - 40'd8000});
    lane_queue[1].push_back({1'b0, 3'd0, 10'd216, 10'd500, delayed_ts - 40'd7990});
    for (int i = 1; i <= 15; i++)
      lane_queue[2 + i % 2].push_back({1'b0, 3'd0, 10'(400 + i), 10'd500, delayed_ts - 40'd7990 + 40'(499 * i)});
    lane_queue[0].push_back({1'b0, 3'd0, 10'd102, 10'd500, delayed_ts});
    for (int l = 0; l < 4; l++) lane_creep[l] = 1'b1;

    wanted[0] = {2'd0, 2'd0, 10'd101, 2'd1, 10'd116, 16'd190, prompt_ts[39:18]};
    wanted[1] = {2'd1, 2'd0, 10'd102, 2'd1, 10'd216, 16'd1590, delayed_ts[39:18]};
    // the lanes' hold markers drain from the FIFOs first, which takes some microseconds
    wait_lanes_empty(20);
    for (int us = 0; us < 50 && pair_seen.size() < 2; us++) #1000;
    wait_output_quiet();
    foreach (pair_seen[i])
      if (pair_seen[i] !== wanted[0] && pair_seen[i] !== wanted[1])
        fail($sformatf("window depth case: pair record %h does not come from a 16th entry back", pair_seen[i]));
    for (int k = 0; k < 2; k++) begin
      int found;
      found = 0;
      foreach (pair_seen[i]) if (pair_seen[i] === wanted[k]) found++;
      if (found != 1)
        fail($sformatf("window depth case: %0d %s records from the 16th entry back, expected 1", found,
                       k == 0 ? "prompt" : "delayed"));
    end
    spi_read(REG_PAIR_DROPS, drops);
    if (drops != 0) fail($sformatf("window depth case: %0d pair records dropped", drops));
  endtask

  task automatic run_windows();
    logic [31:0] drops;
    time_limit_us = 1000;
    run_case("tests/cases/windows/edges/");
    check_prompt_delayed_balance();
    run_case("tests/cases/windows/wide/");
    spi_read(REG_PAIR_DROPS, drops);
    if (drops == 0) fail("wide windows dropped no pair record");
    check_wide_window_bus(150 * 64000);
    check_window_depth();
  endtask

  // frame length and delay offset are clipped as they are stored
  task automatic check_register_limits();
    spi_write(REG_FRAME_LEN, 32'd2_000_001);
    expect_register(REG_FRAME_LEN, 32'd2_000_000, "FRAME_LEN after 2,000,001");
    spi_write(REG_FRAME_LEN, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_LEN, 32'd2_000_000, "FRAME_LEN after all ones");
    spi_write(REG_FRAME_LEN, 32'd2_000_000);
    expect_register(REG_FRAME_LEN, 32'd2_000_000, "FRAME_LEN after 2,000,000");
    spi_write(REG_FRAME_LEN, 32'd0);
    expect_register(REG_FRAME_LEN, 32'd1, "FRAME_LEN after 0");
    spi_write(REG_DELAY_OFFSET, 32'd12_801);
    expect_register(REG_DELAY_OFFSET, 32'd12_800, "DELAY_OFFSET after 12,801");
    spi_write(REG_DELAY_OFFSET, 32'd12_800);
    expect_register(REG_DELAY_OFFSET, 32'd12_800, "DELAY_OFFSET after 12,800");
  endtask

  function automatic logic [17:0] randoms_estimate(input longint singles, input logic [31:0] delayed_total,
                                                   input longint total, input longint weight);
    logic [127:0] factor;
    logic [127:0] estimate;
    if (weight == 0) return 18'd0;
    factor = (128'(delayed_total) * 128'(total) << 16) / 128'(weight);
    if (factor > 128'(24'hFF_FFFF)) factor = 128'(24'hFF_FFFF);
    estimate = (128'(singles) * factor) >> 14;
    if (estimate > 128'(18'h3_FFFF)) estimate = 128'(18'h3_FFFF);
    return estimate[17:0];
  endfunction

  // crystal 77 of sector 0 meets one single of each other sector 40 ns before and after it in every slot
  localparam int R9_SPREAD = 256;
  localparam logic [9:0] R9_CRYSTAL = 10'd77;
  longint r9_singles [4][1024];
  longint r9_delayed [4][1024];

  task automatic r9_traffic(input logic [39:0] first_ts, input int slots, input logic [39:0] close_ts);
    logic [39:0] ts;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 1024; c++) begin
        r9_singles[s][c] = 0;
        r9_delayed[s][c] = 0;
      end
    @(lane_slot_start);
    for (int k = 0; k < slots; k++) begin
      ts = first_ts + 40'(longint'(k) * SLOT_LSB);
      lane_queue[0].push_back({1'b0, 3'd0, R9_CRYSTAL, 10'(k), ts});
      r9_singles[0][R9_CRYSTAL]++;
      r9_delayed[0][R9_CRYSTAL] += (k > 0 ? 6 : 3);
      for (int l = 1; l < 4; l++) begin
        lane_queue[l].push_back({1'b0, 3'd0, 10'(k % R9_SPREAD), 10'(1023 - k % 1024), ts + 40'd2560});
        r9_singles[l][k % R9_SPREAD]++;
        r9_delayed[l][k % R9_SPREAD] += (k < slots - 1 ? 2 : 1);
      end
    end
    // the merge orders items only within 131 us, so markers climb to the boundary in 100 us steps
    for (longint step = 6_400_000; step < longint'(close_ts - ts); step += 6_400_000)
      for (int l = 0; l < 4; l++) lane_queue[l].push_back({1'b1, 23'd0, ts + 40'(step)});
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b1, 23'd0, close_ts});
      lane_creep[l] = 1'b1;
    end
    wait_lanes_empty(1100);
  endtask

  // the frame record, then every rate record in address order, with the fit of the singles counts
  task automatic r9_check_frame(input int first, input logic [15:0] index, input logic [5:0] flags,
                                input logic [39:0] start_ts, input int slots);
    longint delayed_total;
    longint weight;
    logic [63:0] wanted [$];
    delayed_total = 6 * slots - 3;
    weight = 3 * longint'(slots) * slots;
    wanted.push_back({2'd3, index, flags, start_ts});
    for (int c = 0; c < 1024; c++)
      for (int s = 0; s < 4; s++)
        if (r9_singles[s][c] != 0)
          wanted.push_back({2'd2, 2'(s), 10'(c), 16'(r9_singles[s][c] > 65535 ? 65535 : r9_singles[s][c]),
                            16'(r9_delayed[s][c] > 65535 ? 65535 : r9_delayed[s][c]),
                            randoms_estimate(r9_singles[s][c], 32'(delayed_total), s == 0 ? 3 * slots : slots, weight)});
    for (int us = 0; us < 300 && rate_seen.size() < first + wanted.size(); us++) #1000;
    wait_output_quiet();
    if (rate_seen.size() != first + wanted.size())
      fail($sformatf("%0d frame and rate records, expected %0d", rate_seen.size(), first + wanted.size()));
    for (int i = 0; i < wanted.size() && first + i < rate_seen.size(); i++)
      if (rate_seen[first + i] !== wanted[i]) begin
        fail($sformatf("record %0d is %h, expected %h", first + i, rate_seen[first + i], wanted[i]));
        break;
      end
    for (int sector = 0; sector < 4; sector++)
      expect_register(REG_SECTOR_SINGLES0 + 7'(sector), 32'(slots), $sformatf("SECTOR_SINGLES%0d", sector));
    expect_register(REG_DELAYED_TOTAL, 32'(delayed_total), "DELAYED_TOTAL");
  endtask

  task automatic run_r9();
    localparam int SLOTS = 12000;
    localparam int NEXT_SLOTS = 20;
    localparam longint FRAME_LSB = 64_000_000;
    logic [39:0] start_ts;
    logic [31:0] drops;
    logic [31:0] next_drops;
    int first;
    time_limit_us = longint'($realtime / 1000.0) + 1800;
    start_ts = 40'h10_0000_0000;
    hold_lanes(start_ts);
    reset_from_start();
    wait_clear();
    check_register_limits();

    spi_write(REG_COINC_WIDTH, 32'd2560);
    spi_write(REG_DELAY_OFFSET, 32'd2560);
    spi_write(REG_PAIR_MASK, 32'h0000_000E);
    spi_write(REG_FRAME_LEN, 32'd1000);
    restart_frames();

    // frame 0 saturates crystal 77, and its pair records overflow the bus
    r9_traffic(start_ts + 40'(SLOT_LSB), SLOTS, start_ts + 40'(FRAME_LSB));
    r9_check_frame(0, 16'd0, 6'b000110, start_ts, SLOTS);
    if (r9_delayed[0][R9_CRYSTAL] <= 65535) fail("the stimulus does not saturate crystal 77");
    spi_read(REG_PAIR_DROPS, drops);
    if (longint'(drops) + pair_seen.size() != 6 * SLOTS - 3)
      fail($sformatf("%0d pair records seen and %0d dropped, expected %0d delayed records",
                     pair_seen.size(), drops, 6 * SLOTS - 3));
    foreach (pair_seen[i])
      if (pair_seen[i][63:62] != 2'd1 || pair_seen[i][37:22] != 16'd0) begin
        fail($sformatf("unexpected pair record %h", pair_seen[i]));
        break;
      end

    // frame 1 is short, so no saturation flag may carry over into it
    first = rate_seen.size();
    pair_seen.delete();
    r9_traffic(start_ts + 40'(FRAME_LSB + 2 * SLOT_LSB), NEXT_SLOTS, start_ts + 40'(2 * FRAME_LSB));
    wait_output_quiet();
    spi_read(REG_PAIR_DROPS, next_drops);
    if (longint'(next_drops - drops) + pair_seen.size() != 6 * NEXT_SLOTS - 3)
      fail($sformatf("frame 1: %0d pair records seen and %0d dropped, expected %0d",
                     pair_seen.size(), next_drops - drops, 6 * NEXT_SLOTS - 3));
    r9_check_frame(first, 16'd1, {4'd0, next_drops != drops, 1'b0}, start_ts + 40'(FRAME_LSB), NEXT_SLOTS);

    // nothing of frame 1 may be left in the counters of frame 2
    for (int l = 1; l < 4; l++) check_counter(2'(l), 10'(NEXT_SLOTS - 1), 1'b0, 16'd0, 16'd0);
    for (int l = 0; l < 4; l++) expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0, $sformatf("LANE_COUNTS%0d", l));
  endtask

  // each free field is the complement of the beat before it, so that the lane pins toggle as often as
  // the format allows; the low timestamp bytes take the best of five places in the slot
  logic [7:0] virus_last_low [4];

  function automatic logic [63:0] virus_single(input int lane, input logic [39:0] slot_ts);
    logic [9:0] crystal;
    logic [9:0] energy;
    logic [7:0] second;
    logic [7:0] low;
    logic [39:0] ts;
    logic [39:0] best_ts;
    int first;
    int score;
    int best;
    crystal[9:6] = ~virus_last_low[lane][3:0];
    crystal[5:2] = 4'(random_below(16));
    crystal[1:0] = ~crystal[9:8];
    energy[9:8] = ~crystal[7:6];
    second = {crystal[5:0], energy[9:8]};
    energy[7:0] = ~second;
    low = {4'hF, 4'(random_below(16))};
    first = random_below(16);
    best = -1;
    best_ts = slot_ts;
    for (int j = first; j < first + 5; j++) begin
      ts = slot_ts + 40'(j * 256) + 40'(low);
      score = $countones(ts[31:24] ^ ts[23:16]) + $countones(ts[23:16] ^ ts[15:8]) + $countones(ts[15:8] ^ ts[7:0]);
      if (score > best) begin
        best = score;
        best_ts = ts;
      end
    end
    virus_last_low[lane] = low;
    return {1'b0, 3'd0, crystal, energy, best_ts};
  endfunction

  // virus floors: a full lane carries one single per 80 ns slot and the window's edges cut less than
  // one slot, so 99% of 12.5 M/s. complementing every free field toggles about 78% of the lane pins
  // per link cycle once the zero bits of beat 0 and the slow upper timestamp bytes are counted, and
  // random beats toggle 50%, so 90% of 78%. the pass must cover the whole window.
  localparam real VIRUS_LANE_MSPS = 12.375;
  localparam real VIRUS_TOGGLE_PCT = 70.0;
  localparam real VIRUS_PASS_PCT = 100.0;

  task automatic check_virus_window(input realtime from_ns, input realtime to_ns);
    real msps;
    real toggle_pct;
    real pass_pct;
    realtime pass_from;
    realtime pass_to;
    if (window_link_cycles == 0) begin
      fail("no link cycle counted in the virus window");
      return;
    end
    for (int l = 0; l < 4; l++) begin
      msps = 1000.0 * lane_singles_in[l] / (to_ns - from_ns);
      toggle_pct = 100.0 * lane_pin_toggles[l] / (8.0 * window_link_cycles);
      $display("FIGURE virus_lane%0d_msps %.2f", l, msps);
      $display("FIGURE virus_lane%0d_toggle_pct %.1f", l, toggle_pct);
      if (msps < VIRUS_LANE_MSPS)
        fail($sformatf("lane %0d carried %.2f M singles/s in the virus window, floor %.3f", l, msps, VIRUS_LANE_MSPS));
      if (toggle_pct < VIRUS_TOGGLE_PCT)
        fail($sformatf("lane %0d pins toggled in %.1f%% of link cycles, floor %.1f%%", l, toggle_pct, VIRUS_TOGGLE_PCT));
    end

    // the pass runs from before its first rate record to after its last
    pass_from = -1.0;
    pass_to = -1.0;
    foreach (rate_seen[i])
      if (rate_seen[i][63:62] == 2'd2) begin
        if (pass_from < 0) pass_from = rate_seen_time[i];
        pass_to = rate_seen_time[i];
      end
    if (pass_from < 0) begin
      fail("no rate record from the estimator pass");
      return;
    end
    if (pass_from < from_ns) pass_from = from_ns;
    if (pass_to > to_ns) pass_to = to_ns;
    pass_pct = pass_to > pass_from ? 100.0 * (pass_to - pass_from) / (to_ns - from_ns) : 0.0;
    $display("FIGURE virus_pass_pct %.1f", pass_pct);
    if (pass_pct < VIRUS_PASS_PCT)
      fail($sformatf("the estimator pass covered %.1f%% of the virus window, floor %.1f%%", pass_pct, VIRUS_PASS_PCT));
  endtask

  function automatic bit rate_record_seen();
    foreach (rate_seen[i]) if (rate_seen[i][63:62] == 2'd2) return 1'b1;
    return 1'b0;
  endfunction

  // every lane full with toggling beats, wide windows and 5 us frames that overrun the pass
  task automatic run_virus();
    localparam int SLOTS = 560;
    logic [39:0] start_ts;
    logic [39:0] ts;
    logic [31:0] status;
    bit pass_seen;
    logic [63:0] frames [$];
    longint valid_before;
    longint cycles_before;
    realtime from_ns;
    realtime to_ns;
    int idle_lane;
    time_limit_us = 400;

    // an idle lane, with markers only, is the bad input that the floors must catch
    idle_lane = -1;
    void'($value$plusargs("virus_idle_lane=%d", idle_lane));

    // upper timestamp bytes AA and 55, so that beats 3 and 4 differ in every pin
    start_ts = 40'hAA_5595_0000;
    hold_lanes(start_ts);
    reset_from_start();
    wait_clear();
    spi_write(REG_COINC_WIDTH, 32'd1000);
    spi_write(REG_PAIR_MASK, 32'h0000_03FF);
    spi_write(REG_FRAME_LEN, 32'd5);
    restart_frames();

    for (int l = 0; l < 4; l++) virus_last_low[l] = 8'h00;
    @(lane_slot_start);
    for (int k = 0; k < SLOTS; k++) begin
      ts = start_ts + 40'(SLOT_LSB) + 40'(longint'(k) * SLOT_LSB);
      for (int l = 0; l < 4; l++)
        lane_queue[l].push_back(l == idle_lane ? {1'b1, 23'd0, ts} : virus_single(l, ts));
    end
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b1, 23'd0, ts + 40'(SLOT_LSB)});
      lane_creep[l] = 1'b1;
    end

    // measure from soon after the first rate record of the pass, and stop while the lanes still hold
    // more than one STATUS read (5 us, 63 slots) of singles
    for (int us = 0; us < 30 && !rate_record_seen(); us++) #1000;
    #2000;
    from_ns = $realtime;
    virus_window = 1'b1;
    valid_before = out_valid_cycles;
    cycles_before = out_cycles;
    pass_seen = 1'b0;
    while (lane_queue[0].size() > 80) begin
      spi_read(REG_STATUS, status);
      if (status[9]) pass_seen = 1'b1;
    end
    to_ns = $realtime;
    virus_window = 1'b0;
    $display("FIGURE virus_from_ns %0d", longint'(from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(to_ns));
    $display("FIGURE virus_bus_busy_pct %0d", (100 * (out_valid_cycles - valid_before)) / (out_cycles - cycles_before));
    if ((out_valid_cycles - valid_before) * 10 < (out_cycles - cycles_before) * 9)
      fail("the output bus was idle for more than a tenth of the virus window");
    if (!pass_seen) fail("no estimator pass seen running");

    // once the pass is over, a boundary is crossed so that the frame with the skipped end closes
    wait_lanes_empty(50);
    for (int i = 0; i < 40; i++) begin
      spi_read(REG_STATUS, status);
      if (!status[9]) break;
    end
    if (status[9]) fail("the estimator pass did not end");
    check_virus_window(from_ns, to_ns);
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b1, 23'd0, ts + 40'(200 * SLOT_LSB)});
    end
    #10000;
    // frame 0 ends before any pass, frame 1 runs until the pass is over
    frames.delete();
    foreach (rate_seen[i]) if (rate_seen[i][63:62] == 2'd3) frames.push_back(rate_seen[i]);
    if (frames.size() != 2) begin
      fail($sformatf("%0d frame records in the virus run, expected 2", frames.size()));
    end else begin
      if (frames[0][61:46] != 16'd0 || frames[0][43] || frames[0][39:0] != start_ts)
        fail($sformatf("first virus frame record %h", frames[0]));
      if (frames[1][61:46] != 16'd1 || !frames[1][43] || frames[1][39:0] != start_ts + 40'd320_000)
        fail($sformatf("second virus frame record %h lacks the overrun flag or its start", frames[1]));
    end
    for (int l = 0; l < 4; l++) expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0, $sformatf("LANE_COUNTS%0d", l));
  endtask

  // counter reads of each bank while its lane sends one single per slot to one crystal. The write of
  // COUNTER_ADDR is started one core cycle later in the slot for each read, so that the request meets
  // every cycle of the bank's update pattern, and the second round is shifted by half a cycle.
  localparam logic [9:0] BUSY_CRYSTAL = 10'd21;
  localparam int BUSY_READS = 16;

  bit busy_traffic [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  initial begin
    forever begin
      @(lane_slot_start);
      for (int l = 0; l < 4; l++)
        if (busy_traffic[l] && lane_queue[l].size() == 0) lane_queue[l].push_back({4'd0, BUSY_CRYSTAL, 10'd512, 40'd0});
    end
  end

  task automatic busy_read(input int sector, input string what, input longint base, input longint low_bound,
                           inout longint last_singles);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint singles;
    longint sent;
    spi_write(REG_COUNTER_ADDR, {20'd0, 2'(sector), BUSY_CRYSTAL});
    status = '0;
    for (int poll = 0; poll < 4 && !status[31]; poll++) spi_read(REG_COUNTER_ADDR, status);
    if (!status[31] || status[11:0] !== {2'(sector), BUSY_CRYSTAL}) begin
      fail($sformatf("%s: COUNTER_ADDR reads %h after four polls", what, status));
      return;
    end
    spi_read(REG_COUNTER_LO, low);
    spi_read(REG_COUNTER_HI, high);
    sent = lane_singles_sent[sector] - base;
    singles = longint'(low[15:0]);
    if ({high, low[31:16]} !== 48'd0) fail($sformatf("%s: word %h has counts other than the singles of half 0", what, {high, low}));
    if (singles < low_bound || singles < last_singles || singles > sent)
      fail($sformatf("%s: %0d singles, expected %0d to %0d (last read %0d)", what, singles,
                     low_bound > last_singles ? low_bound : last_singles, sent, last_singles));
    last_singles = singles;
  endtask

  task automatic run_counter_reads();
    logic [31:0] status;
    longint base;
    longint low_bound;
    longint last_singles;
    time_limit_us = longint'($realtime / 1000.0) + 2000;
    hold_lanes(40'h20_0000_0000);
    reset_from_start();
    wait_clear();
    spi_write(REG_FRAME_LEN, 32'd2_000_000);
    restart_frames();
    for (int l = 0; l < 4; l++) begin
      lane_freeze[l] = 1'b0;
      lane_stamp[l] = 1'b1;
    end

    for (int sector = 0; sector < 4; sector++) begin
      @(lane_slot_start);
      busy_traffic[sector] = 1'b1;
      base = lane_singles_sent[sector];
      #20000;
      last_singles = 0;
      for (int k = 0; k < BUSY_READS; k++) begin
        @(lane_slot_start);
        #(10.0 * (k % 8) + 5.0 * (k / 8) + 2000.0);
        low_bound = lane_singles_sent[sector] - base;
        busy_read(sector, $sformatf("read %0d of sector %0d during traffic", k, sector), base, low_bound, last_singles);
      end

      // exact count once the bank is idle
      busy_traffic[sector] = 1'b0;
      #5000;
      low_bound = lane_singles_sent[sector] - base;
      busy_read(sector, $sformatf("read of idle sector %0d", sector), base, low_bound, last_singles);
      $display("sector %0d: %0d counter reads during traffic, %0d singles sent", sector, BUSY_READS, low_bound);
    end

    spi_read(REG_FRAME_STATUS, status);
    if (status !== 32'h0) fail($sformatf("FRAME_STATUS %h: a frame ended during the counter reads", status));
    for (int l = 0; l < 4; l++) expect_register(REG_LANE_COUNTS0 + 7'(l), 32'h0, $sformatf("LANE_COUNTS%0d", l));
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // dispatch
  // a run may name several tests joined by '+', which run in turn, since the bench has at most twelve runs
  string test_list;
  string tests [$];

  initial begin
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    tests.delete();
    test_name = "";
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == "+") begin
        tests.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, test_list[i]};
      end
    end
    #1;
    foreach (tests[t]) begin
      test_name = tests[t];
      run_test();
    end
    test_name = test_list;
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "r1": run_r1();
      "r2": run_r2();
      "windows": run_windows();
      "resets": run_resets();
      "bist": run_bist();
      "counters": begin
        run_r4();
        run_r9();
      end
      "r7": run_r7();
      "spi": run_spi();
      "freeze": run_freeze();
      "counter_reads": run_counter_reads();
      "watchdog_marker": run_watchdog_marker();
      "watchdog_late": run_watchdog_late();
      "watchdog_clear": run_watchdog_clear();
      "drain": run_drain();
      "offset_change": run_offset_change();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    #2;
    while ($realtime < time_limit_us * 1000.0) #1000;
    fail($sformatf("time-out after %0d us", time_limit_us));
    finish_run();
  end

endmodule
