module lane_tb;
  import ascolite_pkg::*;

  // link slightly slower than core, as the worst case for the crossing
  logic clk_link = 1'b0;
  logic clk_core = 1'b0;
  real link_half_period = 5.07;
  always #(link_half_period) clk_link = ~clk_link;
  always #5 clk_core = ~clk_core;
  logic rst_link_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic [7:0] lane_data = '0;
  logic lane_frame = 1'b0;
  logic [8:0] rd_ptr_gray;
  logic [8:0] wr_ptr_gray;
  logic [3:0] overflow_gray;
  logic [3:0] frame_error_gray;
  logic a_men;
  logic a_wen;
  logic [8:0] a_addr;
  logic [31:0] a_din;

  lane_rx u_rx (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .lane_data(lane_data),
    .lane_frame(lane_frame),
    .rd_ptr_gray(rd_ptr_gray),
    .wr_ptr_gray(wr_ptr_gray),
    .overflow_gray(overflow_gray),
    .frame_error_gray(frame_error_gray),
    .sram_men(a_men),
    .sram_wen(a_wen),
    .sram_addr(a_addr),
    .sram_din(a_din)
  );

  logic lane_reset_core = 1'b1;
  logic lane_enable = 1'b1;
  logic scan_en = 1'b0;
  logic b_men;
  logic [8:0] b_addr;
  logic [31:0] b_dout;
  logic in_merge;
  logic item_valid;
  item_t item;
  logic item_ready;
  logic lane_has_item;
  logic last_valid = 1'b0;
  logic [MERGE_TS_BITS-1:0] last_ts;
  logic watchdog_fire;
  logic flag_overflow;
  logic flag_late;
  logic [11:0] overflow_count;
  logic [11:0] late_count;
  logic [7:0] frame_error_count;

  lane_fifo u_fifo (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lane_reset_core(lane_reset_core),
    .lane_enable(lane_enable),
    .scan_en(scan_en),
    .wr_ptr_gray(wr_ptr_gray),
    .rd_ptr_gray(rd_ptr_gray),
    .overflow_gray(overflow_gray),
    .frame_error_gray(frame_error_gray),
    .sram_men(b_men),
    .sram_addr(b_addr),
    .sram_dout(b_dout),
    .in_merge(in_merge),
    .item_valid(item_valid),
    .item(item),
    .item_ready(item_ready),
    .lane_has_item(lane_has_item),
    .last_valid(last_valid),
    .last_ts(last_ts),
    .watchdog_fire(watchdog_fire),
    .flag_overflow(flag_overflow),
    .flag_late(flag_late),
    .overflow_count(overflow_count),
    .late_count(late_count),
    .frame_error_count(frame_error_count)
  );

  // two-port memory
  logic [31:0] memory [512];

  always @(posedge clk_link) begin
    if (a_men && a_wen) memory[a_addr] <= a_din;
  end

  always @(posedge clk_core) begin
    b_dout <= b_men ? memory[b_addr] : {32{1'bx}};
  end

  // one head register in place of the merge
  logic holding = 1'b0;
  logic consume = 1'b1;
  logic [39:0] last_taken;
  item_t received [$];

  assign item_ready = !holding;
  assign lane_has_item = holding;
  assign last_ts = last_taken[MERGE_TS_BITS-1:0];

  always @(posedge clk_core) begin
    if (holding && consume && $urandom_range(0, 3) == 0) holding <= 1'b0;
    if (item_valid && item_ready) begin
      holding <= 1'b1;
      received.push_back(item);
      last_taken <= item.ts;
      last_valid <= 1'b1;
    end
    if (!in_merge) holding <= 1'b0;
  end

  int fires = 0;

  always @(posedge clk_core) begin
    if (watchdog_fire) fires++;
  end

  // sender, with an optional frame bit on beat cut
  item_t sent [$];
  logic [39:0] ts_now = 40'h12_3456_0000;

  task automatic send(input item_t value, input int cut);
    logic [63:0] word;
    word = {value.marker, 3'b000, value.crystal, value.energy, value.ts};
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk_link);
      lane_frame = (beat == 0) || (beat == cut);
      lane_data = word[63 - 8 * beat -: 8];
      if (beat == cut) break;
    end
  endtask

  task automatic send_stream(input int count, input bit keep);
    item_t value;
    for (int k = 0; k < count; k++) begin
      ts_now = ts_now + 40'($urandom_range(1, 5000));
      value.marker = ($urandom_range(0, 4) == 0);
      value.crystal = 10'($urandom);
      value.energy = 10'($urandom);
      value.ts = ts_now;
      send(value, 8);
      if (keep) sent.push_back(value);
    end
  endtask

  int errors = 0;

  task automatic compare(input string step);
    if (received.size() != sent.size()) begin
      errors++;
      $display("%s: %0d of %0d items received", step, received.size(), sent.size());
    end
    foreach (sent[k]) begin
      if (k < received.size() && received[k] !== sent[k]) begin
        errors++;
        if (errors < 10) $display("%s: item %0d is %h", step, k, received[k]);
      end
    end
    received.delete();
    sent.delete();
  endtask

  initial begin
    int seed;
    item_t value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("fast_link")) link_half_period = 4.93;
    void'($urandom(seed));
    #30;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    #50;
    lane_reset_core = 1'b0;
    repeat (5) @(negedge clk_core);

    // plain stream
    send_stream(600, 1'b1);
    repeat (40) @(negedge clk_core);
    compare("stream");

    // a stopped reader fills the FIFO: 256 items, two prefetched and one held
    consume = 1'b0;
    send_stream(300, 1'b1);
    consume = 1'b1;
    repeat (2000) @(negedge clk_core);
    if (overflow_count != 12'd41 || received.size() != 259) begin
      errors++;
      $display("overflow: %0d dropped, %0d received", overflow_count, received.size());
    end
    foreach (received[k]) begin
      if (received[k] !== sent[k]) begin
        errors++;
        break;
      end
    end
    received.delete();
    sent.delete();

    // a frame bit inside an item restarts it, and the cut item also cuts the next one
    value = '0;
    value.ts = ts_now;
    for (int k = 0; k < 3; k++) begin
      send(value, 3);
      send(value, 6);
    end
    send_stream(4, 1'b1);
    repeat (40) @(negedge clk_core);
    if (frame_error_count != 8'd12) begin
      errors++;
      $display("%0d frame errors", frame_error_count);
    end
    compare("after frame errors");

    // a silent lane fires the watchdog every 20 cycles
    fires = 0;
    repeat (100) @(negedge clk_core);
    if (fires < 4) begin
      errors++;
      $display("%0d watchdog pulses", fires);
    end

    // a disabled lane discards, an enabled lane drops items older than the last output
    lane_enable = 1'b0;
    send_stream(20, 1'b0);
    last_taken = ts_now + 40'd20000;
    lane_enable = 1'b1;
    repeat (2) @(negedge clk_core);
    send_stream(3, 1'b0);
    ts_now = ts_now + 40'd30000;
    send_stream(5, 1'b1);
    repeat (40) @(negedge clk_core);
    if (late_count < 12'd3 || late_count > 12'd6) begin
      errors++;
      $display("%0d late drops", late_count);
    end
    compare("after enable");

    // a lane reset clears the counts and restarts the FIFO empty
    lane_reset_core = 1'b1;
    rst_link_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_link_n = 1'b1;
    repeat (4) @(negedge clk_core);
    lane_reset_core = 1'b0;
    if (overflow_count != 0 || late_count != 0 || frame_error_count != 0) begin
      errors++;
      $display("counts not cleared by the lane reset");
    end
    send_stream(50, 1'b1);
    repeat (40) @(negedge clk_core);
    compare("after reset");

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
