module lane_fifo
  import ascolite_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_reset_core,
  input  logic        lane_enable,
  input  logic        scan_en,

  input  logic [8:0]  wr_ptr_gray,
  output logic [8:0]  rd_ptr_gray,
  input  logic [3:0]  overflow_gray,
  input  logic [3:0]  frame_error_gray,

  output logic        sram_men,
  output logic [8:0]  sram_addr,
  input  logic [31:0] sram_dout,

  output logic        in_merge,
  output logic        item_valid,
  output item_t       item,
  input  logic        item_ready,
  input  logic        lane_has_item,
  input  logic        last_valid,
  input  logic [MERGE_TS_BITS-1:0] last_ts,

  output logic        watchdog_fire,
  output logic        flag_overflow,
  output logic        flag_late,
  output logic [11:0] overflow_count,
  output logic [11:0] late_count,
  output logic [7:0]  frame_error_count
);

  localparam int WATCHDOG_CYCLES = 20;
  localparam int WATCHDOG_ENTRY_CYCLES = 32;

  // pointers and events from the link side
  logic [8:0] wr_ptr_sync;
  logic [3:0] overflow_sync;
  logic [3:0] frame_error_sync;

  sync_2ff #(.WIDTH(9)) u_sync_wr_ptr (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(wr_ptr_gray),
    .q(wr_ptr_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_overflow (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(overflow_gray),
    .q(overflow_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_frame_error (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(frame_error_gray),
    .q(frame_error_sync)
  );

  logic [8:0] wr_ptr;
  logic [3:0] overflow_total;
  logic [3:0] frame_error_total;

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      wr_ptr[b] = ^(wr_ptr_sync >> b);
    end
    for (int b = 0; b < 4; b++) begin
      overflow_total[b] = ^(overflow_sync >> b);
      frame_error_total[b] = ^(frame_error_sync >> b);
    end
  end

  // lane state
  logic active;
  logic entering;
  logic late_mode;

  assign active = in_merge & lane_enable & ~lane_reset_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_merge <= 1'b0;
    end else begin
      in_merge <= lane_enable & ~lane_reset_core;
    end
  end

  // read engine, two words per item
  logic [8:0] rd_ptr;
  logic second_word;
  logic [2:0] in_flight;
  logic [31:0] read_data;
  logic upper_marker;
  logic [27:0] upper_fields;
  logic available;
  logic start;
  logic [1:0] buffer_count;

  assign available = (wr_ptr != rd_ptr);
  logic buffer_read;

  // the entry that the merge takes in this cycle is free for the next item
  assign start = active & ~second_word & available & ((3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2]) + 3'(buffer_count) - 3'(buffer_read)) < 3'd2);

  assign sram_men = start | (second_word & active);
  assign sram_addr = {rd_ptr[7:0], second_word};

  // loaded in the two cycles after the reads of an item
  logic clk_read;

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(in_flight[0] | in_flight[1]),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= sram_dout;
  end

  logic [8:0] rd_ptr_next;

  always_comb begin
    rd_ptr_next = rd_ptr;
    if (lane_reset_core) begin
      rd_ptr_next = '0;
    end else if (!active) begin
      if (available) begin
        rd_ptr_next = rd_ptr + 9'd1;
      end
    end else if (second_word) begin
      rd_ptr_next = rd_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
      second_word <= 1'b0;
      in_flight <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      second_word <= start;
      in_flight <= active ? {in_flight[1:0], start} : 3'b000;
    end
  end

  logic clk_upper;

  clock_gate u_upper_gate (
    .clk(clk_core),
    .enable(in_flight[1]),
    .test_enable(scan_en),
    .gated_clk(clk_upper)
  );

  always_ff @(posedge clk_upper) begin
    upper_marker <= read_data[31];
    upper_fields <= read_data[27:0];
  end

  // late check on the assembled item
  item_t fetched;
  logic fetched_valid;
  logic fetched_late;
  logic signed [MERGE_TS_BITS-1:0] late_difference;

  assign fetched.marker = upper_marker;
  assign fetched.crystal = upper_fields[27:18];
  assign fetched.energy = upper_fields[17:8];
  assign fetched.ts = {upper_fields[7:0], read_data};
  assign fetched_valid = in_flight[2] & active;
  assign late_difference = fetched.ts[MERGE_TS_BITS-1:0] - last_ts;
  assign fetched_late = late_mode & last_valid & (late_difference < 0);

  // two-item prefetch buffer
  item_t [1:0] buffer;
  logic buffer_write;
  logic buffer_write_index;
  logic buffer_read_index;

  assign item_valid = (buffer_count != 2'd0);
  assign item = buffer[buffer_read_index];
  assign buffer_write = fetched_valid & ~fetched_late;
  assign buffer_read = item_valid & item_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_count <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else if (!active) begin
      buffer_count <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else begin
      if (buffer_write) begin
        buffer_write_index <= ~buffer_write_index;
      end
      if (buffer_read) begin
        buffer_read_index <= ~buffer_read_index;
      end
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(buffer_read);
      assert ((buffer_write && !buffer_read && buffer_count == 2'd2) !== 1'b1)
        else $error("lane prefetch overflow");
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic clk_entry;
    item_t entry_q;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(buffer_write && buffer_write_index == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= fetched;
    end

    assign buffer[entry] = entry_q;
  end

  // late drops after the lane enters the merge
  assign entering = lane_enable & ~lane_reset_core & ~in_merge;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_mode <= 1'b0;
    end else if (entering) begin
      late_mode <= 1'b1;
    end else if (buffer_write) begin
      late_mode <= 1'b0;
    end
  end

  // watchdog, paused while items are on their way
  // A head that the merge can take or a late drop clears the count. Until the
  // lane's first item after it enters the merge, the limit also covers the
  // link side's reset release and the first whole item.
  logic [4:0] idle_cycles;
  logic [4:0] idle_limit;
  logic first_pending;
  logic starving;
  logic late_drop;

  assign starving = ~item_valid & ~available & ~second_word & ~|in_flight;
  assign idle_limit = first_pending ? 5'(WATCHDOG_ENTRY_CYCLES - 1) : 5'(WATCHDOG_CYCLES - 1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_pending <= 1'b0;
    end else if (entering) begin
      first_pending <= 1'b1;
    end else if (lane_has_item || late_drop) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_cycles <= '0;
      watchdog_fire <= 1'b0;
    end else begin
      watchdog_fire <= 1'b0;
      if (!active || lane_has_item || late_drop) begin
        idle_cycles <= '0;
      end else if (!starving) begin
        idle_cycles <= idle_cycles;
      end else if (idle_cycles == idle_limit) begin
        idle_cycles <= '0;
        watchdog_fire <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 5'd1;
      end
    end
  end

  // drop and error counts
  logic [3:0] overflow_seen;
  logic [3:0] frame_error_seen;
  logic [3:0] overflow_new;
  logic [3:0] frame_error_new;

  assign overflow_new = overflow_total - overflow_seen;
  assign frame_error_new = frame_error_total - frame_error_seen;
  assign late_drop = fetched_valid & fetched_late;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_seen <= '0;
      frame_error_seen <= '0;
      overflow_count <= '0;
      late_count <= '0;
      frame_error_count <= '0;
      flag_overflow <= 1'b0;
      flag_late <= 1'b0;
    end else begin
      overflow_seen <= overflow_total;
      frame_error_seen <= frame_error_total;
      if (lane_reset_core) begin
        overflow_count <= '0;
        late_count <= '0;
        frame_error_count <= '0;
        flag_overflow <= 1'b0;
        flag_late <= 1'b0;
      end else begin
        logic [12:0] overflow_sum;
        logic [8:0] frame_error_sum;
        overflow_sum = {1'b0, overflow_count} + 13'(overflow_new);
        frame_error_sum = {1'b0, frame_error_count} + 9'(frame_error_new);
        overflow_count <= overflow_sum[12] ? 12'hFFF : overflow_sum[11:0];
        frame_error_count <= frame_error_sum[8] ? 8'hFF : frame_error_sum[7:0];
        if (late_drop && late_count != 12'hFFF) begin
          late_count <= late_count + 12'd1;
        end
        flag_overflow <= (overflow_new != 4'd0);
        flag_late <= late_drop | (frame_error_new != 4'd0);
      end
    end
  end

endmodule
