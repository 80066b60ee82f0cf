module merge_window_tb;
  import ascolite_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // merge
  logic dp_reset = 1'b0;
  logic scan_en = 1'b0;
  logic merge_hold = 1'b0;
  logic [3:0] lane_active = 4'hF;
  logic [3:0] fifo_valid;
  item_t [3:0] fifo_item;
  logic [3:0] fifo_ready;
  logic [3:0] lane_has_item;
  logic pair_stall;
  logic [3:0] bank_high = 4'h0;
  logic select_valid;
  single_t select_single;
  logic item_valid;
  logic [39:0] item_ts;
  logic last_valid;
  logic [MERGE_TS_BITS-1:0] last_ts;

  merge u_merge (.clk_core(clk), .rst_core_n(rst_n), .*);

  // window
  logic [11:0] coinc_width = 12'd320;
  logic [13:0] delay_offset = 14'd2000;
  logic [9:0] energy_low = 10'd100;
  logic [9:0] energy_high = 10'd900;
  logic [9:0] pair_mask = 10'h37E;
  logic frame_parity = 1'b0;
  logic match_valid;
  logic [WINDOW_DEPTH-1:0] match_prompt;
  logic [WINDOW_DEPTH-1:0] match_delayed;
  logic [1:0] match_sector;
  logic [9:0] match_crystal;
  logic [39:0] match_ts;
  logic match_half;
  logic [5:0] match_base;
  logic [13:0] match_offset;
  logic [5:0] write_count;
  logic [5:0] read_position;
  logic [1:0] read_sector;
  logic [9:0] read_crystal;
  logic [15:0] read_ts;

  window u_window (.clk_core(clk), .rst_core_n(rst_n), .*);

  // pair_gen
  logic [3:0] bank_busy = 4'h0;
  logic pair_valid;
  record_t pair_record;
  logic arrival_valid;
  logic [1:0] arrival_sector;
  logic [9:0] arrival_crystal;
  logic arrival_half;
  logic [5:0] arrival_delayed;
  logic entry_valid;
  logic [1:0] entry_sector;
  logic [9:0] entry_crystal;
  logic entry_half;
  logic [1:0] half_pending;

  pair_gen u_pair_gen (.clk_core(clk), .rst_core_n(rst_n), .*);

  // lane streams, time-sorted, starting just below the 40-bit wrap
  localparam int ITEMS = 3000;
  item_t lane_items [4][$];
  int lane_position [4];
  int errors = 0;

  initial begin
    int seed;
    int gap;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap)) gap = 2500;
    if ($test$plusargs("short_delay")) delay_offset = 14'd100;
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      logic [39:0] ts;
      item_t item;
      ts = 40'hFF_FFF0_0000 + 40'($urandom_range(0, 500));
      for (int k = 0; k < ITEMS; k++) begin
        ts = ts + 40'($urandom_range(0, gap));
        item.marker = ($urandom_range(0, 3) == 0);
        item.crystal = 10'($urandom_range(0, 1023));
        item.energy = 10'($urandom_range(0, 1023));
        item.ts = ts;
        lane_items[lane].push_back(item);
      end
      item = '0;
      item.marker = 1'b1;
      item.ts = ts + 40'd3000000;
      lane_items[lane].push_back(item);
      lane_position[lane] = 0;
    end
  end

  logic [3:0] offer;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fifo_valid[lane] = rst_n && offer[lane] && (lane_position[lane] < lane_items[lane].size());
      fifo_item[lane] = (lane_position[lane] < lane_items[lane].size()) ? lane_items[lane][lane_position[lane]] : '0;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_valid[lane] && fifo_ready[lane]) lane_position[lane] <= lane_position[lane] + 1;
      offer[lane] <= ($urandom_range(0, 2) != 0);
    end
    bank_busy <= 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15));
    bank_high <= ($urandom_range(0, 9) == 0) ? 4'h1 : 4'h0;
  end

  // expected merge order: timestamp, then lane, then place in the lane
  typedef struct {
    single_t single;
    int rank;
  } ranked_t;

  single_t merge_order [$];

  initial begin
    ranked_t ranked [$];
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_items[lane][k]) begin
        if (!lane_items[lane][k].marker) begin
          single_t single;
          single.sector = 2'(lane);
          single.crystal = lane_items[lane][k].crystal;
          single.energy = lane_items[lane][k].energy;
          single.ts = lane_items[lane][k].ts;
          ranked.push_back('{single, k});
        end
      end
    end
    ranked.sort(x) with ({40'(x.single.ts - 40'hFF_FFE0_0000), x.single.sector, 16'(x.rank)});
    foreach (ranked[i]) merge_order.push_back(ranked[i].single);
  end

  int merged = 0;

  always @(posedge clk) begin
    if (select_valid) begin
      if (merged >= merge_order.size() || select_single !== merge_order[merged]) begin
        errors++;
        if (errors < 10) $display("merge output %0d is %h", merged, select_single);
      end
      merged++;
    end
  end

  // expected records and updates from the latest qualified arrivals, newest first
  single_t history [$];
  record_t expected_records [$];
  int expected_delayed [$];

  always @(posedge clk) begin
    if (select_valid && select_single.energy >= energy_low && select_single.energy <= energy_high) begin
      single_t arrival;
      int delayed_matches;
      arrival = select_single;
      delayed_matches = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int p = 0; p < history.size() && p < WINDOW_DEPTH; p++) begin
          logic [39:0] difference;
          logic hit;
          difference = arrival.ts - history[p].ts;
          if (kind == 0) hit = difference < 40'(coinc_width);
          else hit = difference >= 40'(delay_offset) && difference < 40'(delay_offset) + 40'(coinc_width);
          if (hit && pair_mask[pair_index(arrival.sector, history[p].sector)]) begin
            expected_records.push_back({2'(kind), arrival.sector, arrival.crystal, history[p].sector,
                                        history[p].crystal, 16'(difference - 40'(kind == 1 ? delay_offset : 14'd0)), arrival.ts[39:18]});
            if (kind == 1) delayed_matches++;
          end
        end
      end
      expected_delayed.push_back(delayed_matches);
      history.push_front(arrival);
    end
  end

  int records = 0;

  always @(posedge clk) begin
    if (pair_valid) begin
      if (expected_records.size() == 0 || pair_record !== expected_records[0]) begin
        errors++;
        if (errors < 10) $display("record %0d is %h", records, pair_record);
      end
      if (entry_valid !== (pair_record[63:62] == REC_DELAYED) || (entry_valid && {entry_sector, entry_crystal} !== pair_record[49:38])) begin
        errors++;
        if (errors < 10) $display("entry update with record %0d is wrong", records);
      end
      if (expected_records.size() != 0) void'(expected_records.pop_front());
      records++;
    end
    if (arrival_valid) begin
      if (expected_delayed.size() == 0 || int'(arrival_delayed) != expected_delayed[0]) begin
        errors++;
        if (errors < 10) $display("arrival update of %0d delayed matches is wrong", arrival_delayed);
      end
      if (expected_delayed.size() != 0) void'(expected_delayed.pop_front());
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 400000; cycle++) begin
      @(posedge clk);
      if (merge_order.size() != 0 && merged == merge_order.size() && expected_records.size() == 0) break;
    end
    repeat (10) @(posedge clk);
    $display("%0d of %0d singles merged, %0d records", merged, merge_order.size(), records);
    if (merged != merge_order.size() || expected_records.size() != 0 || expected_delayed.size() != 0) errors++;
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
