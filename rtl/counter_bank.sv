module counter_bank #(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_reset,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [9:0]  clear_addr,

  input  logic        arrival_valid,
  input  logic [1:0]  arrival_sector,
  input  logic [9:0]  arrival_crystal,
  input  logic        arrival_half,
  input  logic [5:0]  arrival_delayed,

  input  logic        entry_valid,
  input  logic [1:0]  entry_sector,
  input  logic [9:0]  entry_crystal,
  input  logic        entry_half,

  output logic        queue_high,
  output logic        queue_busy,
  output logic [1:0]  half_pending,
  output logic        saturate,
  output logic        saturate_half,

  input  logic        cnt_rd_req,
  input  logic [9:0]  cnt_rd_addr,
  output logic        cnt_rd_valid,
  output logic [63:0] cnt_rd_data,

  input  logic        pass_req,
  input  logic [9:0]  pass_addr,
  input  logic        pass_half,
  output logic        pass_ack,
  output logic [15:0] pass_singles,
  output logic [15:0] pass_delayed,

  output logic        sram_men,
  output logic        sram_wen,
  output logic [9:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout
);

  localparam int QUEUE = 8;
  localparam int SINGLES_BITS = 6;
  localparam int DELAYED_BITS = 10;

  typedef enum logic [1:0] {
    OP_UPDATE = 2'd0,
    OP_READ = 2'd1,
    OP_PASS = 2'd2
  } operation_t;

  typedef struct packed {
    logic [9:0] crystal;
    logic half;
    logic [SINGLES_BITS-1:0] singles;
    logic [DELAYED_BITS-1:0] delayed;
  } update_t;

  typedef struct packed {
    operation_t operation;
    logic [9:0] addr;
    logic half;
    logic [SINGLES_BITS-1:0] singles;
    logic [DELAYED_BITS-1:0] delayed;
  } access_t;

  // update queue with coalescing
  update_t [QUEUE-1:0] queue;
  logic [QUEUE-1:0] queue_valid;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;

  logic arrival_mine;
  logic entry_mine;
  logic pop;
  logic [QUEUE-1:0] arrival_hit;
  logic [QUEUE-1:0] entry_hit;
  logic arrival_new;
  logic entry_new;
  logic entry_joins;
  logic [3:0] queue_count_next;

  assign arrival_mine = arrival_valid & (arrival_sector == SECTOR);
  assign entry_mine = entry_valid & (entry_sector == SECTOR);

  always_comb begin
    for (int s = 0; s < QUEUE; s++) begin
      logic open;
      open = queue_valid[s] & ~(pop & (queue_head == 3'(s)));
      arrival_hit[s] = open & arrival_mine & (queue[s].crystal == arrival_crystal) & (queue[s].half == arrival_half);
      entry_hit[s] = open & entry_mine & (queue[s].crystal == entry_crystal) & (queue[s].half == entry_half);
    end
  end

  assign arrival_new = arrival_mine & ~|arrival_hit;
  assign entry_joins = entry_mine & ~|entry_hit & arrival_new & (entry_crystal == arrival_crystal) & (entry_half == arrival_half);
  assign entry_new = entry_mine & ~|entry_hit & ~entry_joins;
  assign queue_count_next = queue_count + 4'(arrival_new) + 4'(entry_new) - 4'(pop);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (dp_reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 3'd1;
      end
      if (arrival_new) begin
        queue_valid[queue_tail] <= 1'b1;
      end
      if (entry_new) begin
        queue_valid[queue_tail + 3'(arrival_new)] <= 1'b1;
      end
      queue_tail <= queue_tail + 3'(arrival_new) + 3'(entry_new);
      queue_count <= queue_count_next;
      assert ((queue_count_next > 4'(QUEUE)) !== 1'b1)
        else $error("counter update queue overflow");
    end
  end

  // each queue slot behind its own clock gate; a new entry takes the slot
  // before an increment, as the pointers never name an open slot as new
  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_queue
    logic arrival_here;
    logic entry_here;
    logic clk_slot;
    update_t slot_q;

    assign arrival_here = arrival_new & (queue_tail == 3'(slot));
    assign entry_here = entry_new & (queue_tail + 3'(arrival_new) == 3'(slot));

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(arrival_hit[slot] | entry_hit[slot] | arrival_here | entry_here),
      .test_enable(scan_en),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      logic [SINGLES_BITS:0] singles_sum;
      logic [DELAYED_BITS:0] delayed_sum;
      singles_sum = {1'b0, slot_q.singles} + (SINGLES_BITS + 1)'(arrival_hit[slot]);
      delayed_sum = {1'b0, slot_q.delayed} + (arrival_hit[slot] ? (DELAYED_BITS + 1)'(arrival_delayed) : '0) + (DELAYED_BITS + 1)'(entry_hit[slot]);
      if (entry_here) begin
        slot_q.crystal <= entry_crystal;
        slot_q.half <= entry_half;
        slot_q.singles <= '0;
        slot_q.delayed <= DELAYED_BITS'(1);
      end else if (arrival_here) begin
        slot_q.crystal <= arrival_crystal;
        slot_q.half <= arrival_half;
        slot_q.singles <= SINGLES_BITS'(1);
        slot_q.delayed <= DELAYED_BITS'(arrival_delayed) + DELAYED_BITS'(entry_joins);
      end else begin
        slot_q.singles <= singles_sum[SINGLES_BITS-1:0];
        slot_q.delayed <= delayed_sum[DELAYED_BITS-1:0];
        assert ((singles_sum[SINGLES_BITS] || delayed_sum[DELAYED_BITS]) !== 1'b1)
          else $error("coalesced increment overflow");
      end
    end

    assign queue[slot] = slot_q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_high <= 1'b0;
      queue_busy <= 1'b0;
    end else begin
      queue_high <= (queue_count_next >= 4'd4);
      queue_busy <= (queue_count_next >= 4'd3);
    end
  end

  // requests from the registers and the estimator
  logic read_pending;
  logic read_in_flight;
  logic pass_in_flight;

  // a read-modify-write reads in cycle c and writes in cycle c+2
  access_t stage1;
  access_t stage2;
  logic stage1_valid;
  logic stage2_valid;
  logic write_now;
  logic retired_valid;
  logic [9:0] retired_addr;
  logic [63:0] retired_data;
  logic [63:0] read_data;

  logic issue_free;
  logic issue_update;
  logic issue_read;
  logic issue_pass;
  access_t issue;

  assign write_now = stage2_valid & (stage2.operation != OP_READ);
  assign issue_free = ~clear_active & ~dp_reset & ~write_now;
  assign issue_update = issue_free & (queue_count != 4'd0);
  assign issue_read = issue_free & ~issue_update & read_pending & ~read_in_flight;
  assign issue_pass = issue_free & ~issue_update & ~issue_read & pass_req & ~pass_in_flight;
  assign pop = issue_update;

  always_comb begin
    issue.operation = OP_UPDATE;
    issue.addr = queue[queue_head].crystal;
    issue.half = queue[queue_head].half;
    issue.singles = queue[queue_head].singles;
    issue.delayed = queue[queue_head].delayed;
    if (issue_read) begin
      issue.operation = OP_READ;
      issue.addr = cnt_rd_addr;
    end else if (issue_pass) begin
      issue.operation = OP_PASS;
      issue.addr = pass_addr;
      issue.half = pass_half;
    end
  end

  // read data straight from the macro pins, loaded the cycle after a read,
  // on the stage2 gate, whose enable is the same
  logic clk_read;

  always_ff @(posedge clk_read) begin
    read_data <= sram_dout;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      retired_valid <= 1'b0;
    end else if (clear_active || dp_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_update | issue_read | issue_pass;
      stage2_valid <= stage1_valid;
      retired_valid <= write_now;
    end
  end

  logic clk_stage1;
  logic clk_stage2;

  clock_gate u_stage1_gate (
    .clk(clk_core),
    .enable(issue_update | issue_read | issue_pass),
    .test_enable(scan_en),
    .gated_clk(clk_stage1)
  );

  // stage2 is read only while stage2_valid, which follows stage1_valid
  clock_gate u_stage2_gate (
    .clk(clk_core),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage2)
  );

  assign clk_read = clk_stage2;

  always_ff @(posedge clk_stage1) begin
    stage1 <= issue;
  end

  always_ff @(posedge clk_stage2) begin
    stage2 <= stage1;
  end

  // newest value of the word, forwarded from the write that followed the read
  logic [63:0] word;
  logic [15:0] old_singles;
  logic [15:0] old_delayed;
  logic [16:0] singles_sum;
  logic [16:0] delayed_sum;
  logic [15:0] new_singles;
  logic [15:0] new_delayed;
  logic [63:0] new_word;
  logic overflow;

  always_comb begin
    if (retired_valid && retired_addr == stage2.addr) begin
      word = retired_data;
    end else begin
      word = read_data;
    end
    old_singles = stage2.half ? word[47:32] : word[15:0];
    old_delayed = stage2.half ? word[63:48] : word[31:16];
    singles_sum = {1'b0, old_singles} + 17'(stage2.singles);
    delayed_sum = {1'b0, old_delayed} + 17'(stage2.delayed);
    new_singles = singles_sum[16] ? 16'hFFFF : singles_sum[15:0];
    new_delayed = delayed_sum[16] ? 16'hFFFF : delayed_sum[15:0];
    overflow = singles_sum[16] | delayed_sum[16];
    if (stage2.operation == OP_PASS) begin
      new_singles = 16'd0;
      new_delayed = 16'd0;
    end
    new_word = word;
    if (stage2.half) begin
      new_word[63:32] = {new_delayed, new_singles};
    end else begin
      new_word[31:0] = {new_delayed, new_singles};
    end
  end

  logic clk_retired;

  clock_gate u_retired_gate (
    .clk(clk_core),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(clk_retired)
  );

  always_ff @(posedge clk_retired) begin
    retired_addr <= stage2.addr;
    retired_data <= new_word;
  end

  // memory port
  always_comb begin
    sram_men = clear_active | (~dp_reset & (write_now | issue_update | issue_read | issue_pass));
    sram_wen = clear_active | (~dp_reset & write_now);
    sram_addr = clear_active ? clear_addr : (write_now ? stage2.addr : issue.addr);
    sram_din = clear_active ? 64'd0 : new_word;
  end

  // results to the registers and the estimator, valid in the cycle of the write
  logic result_valid;

  assign result_valid = stage2_valid & ~clear_active & ~dp_reset;
  assign cnt_rd_valid = result_valid & (stage2.operation == OP_READ);
  assign cnt_rd_data = word;
  assign pass_ack = result_valid & (stage2.operation == OP_PASS);
  assign pass_singles = old_singles;
  assign pass_delayed = old_delayed;
  assign saturate = result_valid & (stage2.operation == OP_UPDATE) & overflow;
  assign saturate_half = stage2.half;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
      read_in_flight <= 1'b0;
      pass_in_flight <= 1'b0;
    end else begin
      if (cnt_rd_req) begin
        read_pending <= 1'b1;
      end
      if (issue_read) begin
        read_in_flight <= 1'b1;
      end
      if (issue_pass) begin
        pass_in_flight <= 1'b1;
      end
      if (cnt_rd_valid) begin
        read_pending <= 1'b0;
        read_in_flight <= 1'b0;
      end
      if (pass_ack) begin
        pass_in_flight <= 1'b0;
      end
      if (clear_active || dp_reset) begin
        read_in_flight <= 1'b0;
        pass_in_flight <= 1'b0;
      end
    end
  end

  // halves that still have updates to apply
  always_comb begin
    half_pending = '0;
    for (int s = 0; s < QUEUE; s++) begin
      if (queue_valid[s]) begin
        half_pending[queue[s].half] = 1'b1;
      end
    end
    if (stage1_valid && stage1.operation == OP_UPDATE) begin
      half_pending[stage1.half] = 1'b1;
    end
    if (stage2_valid && stage2.operation == OP_UPDATE) begin
      half_pending[stage2.half] = 1'b1;
    end
  end

endmodule
