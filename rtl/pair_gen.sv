module pair_gen
  import ascolite_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    dp_reset,
  input  logic                    scan_en,

  input  logic                    match_valid,
  input  logic [WINDOW_DEPTH-1:0] match_prompt,
  input  logic [WINDOW_DEPTH-1:0] match_delayed,
  input  logic [1:0]              match_sector,
  input  logic [9:0]              match_crystal,
  input  logic [39:0]             match_ts,
  input  logic                    match_half,
  input  logic [5:0]              match_base,
  input  logic [13:0]             match_offset,

  input  logic [5:0]              write_count,
  output logic [5:0]              read_position,
  input  logic [1:0]              read_sector,
  input  logic [9:0]              read_crystal,
  input  logic [15:0]             read_ts,

  input  logic [3:0]              bank_busy,

  output logic                    pair_valid,
  output record_t                 pair_record,

  output logic                    arrival_valid,
  output logic [1:0]              arrival_sector,
  output logic [9:0]              arrival_crystal,
  output logic                    arrival_half,
  output logic [5:0]              arrival_delayed,

  output logic                    entry_valid,
  output logic [1:0]              entry_sector,
  output logic [9:0]              entry_crystal,
  output logic                    entry_half,

  output logic                    pair_stall,
  output logic [1:0]              half_pending
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int QUEUE = 8;
  localparam int STALL_COUNT = 4;
  localparam int STALL_AGE = 8;

  typedef struct packed {
    logic [DEPTH-1:0] prompt;
    logic [DEPTH-1:0] delayed;
    logic [1:0] sector;
    logic [9:0] crystal;
    logic [39:0] ts;
    logic half;
    logic [5:0] base;
    logic [13:0] offset;
  } arrival_t;

  // arrival update, sent as the match vectors arrive
  always_comb begin
    arrival_delayed = '0;
    for (int p = 0; p < DEPTH; p++) begin
      arrival_delayed = arrival_delayed + 6'(match_delayed[p]);
    end
  end

  assign arrival_valid = match_valid;
  assign arrival_sector = match_sector;
  assign arrival_crystal = match_crystal;
  assign arrival_half = match_half;

  // queue of arrivals that still owe records
  arrival_t [QUEUE-1:0] queue;
  logic [QUEUE-1:0] queue_valid;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;

  arrival_t incoming;
  logic incoming_owes;

  always_comb begin
    incoming.prompt = match_prompt;
    incoming.delayed = match_delayed;
    incoming.sector = match_sector;
    incoming.crystal = match_crystal;
    incoming.ts = match_ts;
    incoming.half = match_half;
    incoming.base = match_base;
    incoming.offset = match_offset;
  end

  assign incoming_owes = match_valid & (|{match_prompt, match_delayed});

  // the head of the queue is served first, a new arrival directly when the queue is empty
  logic queue_empty;
  logic active_valid;
  arrival_t active;
  logic [DEPTH-1:0] served_prompt;
  logic [DEPTH-1:0] served_delayed;

  assign queue_empty = (queue_count == 4'd0);
  assign active_valid = queue_empty ? incoming_owes : 1'b1;

  // queue entries are written once, the records already formed for the head are masked
  always_comb begin
    if (queue_empty) begin
      active = incoming;
    end else begin
      active = queue[queue_head];
      active.prompt = queue[queue_head].prompt & ~served_prompt;
      active.delayed = queue[queue_head].delayed & ~served_delayed;
    end
  end

  // newest prompt match first, then newest delayed match
  logic is_delayed;
  logic [DEPTH-1:0] candidates;
  logic [4:0] age;
  logic [DEPTH-1:0] age_bit;

  assign is_delayed = ~|active.prompt;
  assign candidates = is_delayed ? active.delayed : active.prompt;

  always_comb begin
    age = '0;
    age_bit = '0;
    for (int p = DEPTH - 1; p >= 0; p--) begin
      if (candidates[p]) begin
        age = 5'(p);
        age_bit = '0;
        age_bit[p] = 1'b1;
      end
    end
  end

  assign read_position = (write_count - active.base) + {1'b0, age};

  logic form;
  logic [15:0] time_difference;
  logic [15:0] record_difference;
  logic [DEPTH-1:0] remaining_prompt;
  logic [DEPTH-1:0] remaining_delayed;
  logic remaining_owes;

  assign form = active_valid & ~(is_delayed & bank_busy[read_sector]);
  assign time_difference = active.ts[15:0] - read_ts;
  // the offset of the arrival's own range test, since DELAY_OFFSET can change while it waits
  assign record_difference = is_delayed ? time_difference - {2'b00, active.offset} : time_difference;

  assign remaining_prompt = is_delayed ? active.prompt : active.prompt & ~age_bit;
  assign remaining_delayed = is_delayed ? active.delayed & ~age_bit : active.delayed;
  assign remaining_owes = |{remaining_prompt, remaining_delayed};

  // queue update
  logic push;
  logic pop;

  assign push = queue_empty ? incoming_owes & (~form | remaining_owes) : incoming_owes;

  assign pop = ~queue_empty & form & ~remaining_owes;

  logic [3:0] queue_count_next;
  assign queue_count_next = queue_count + 4'(push) - 4'(pop);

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
      if (push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 3'd1;
        assert ((queue_count_next > 4'(QUEUE)) !== 1'b1)
          else $error("pair_gen queue overflow");
      end
      // without contention the first record of an arrival is formed as its match vectors arrive
      assert ((incoming_owes && queue_empty && !(is_delayed && bank_busy[read_sector]) && !form) !== 1'b1)
        else $error("first record of an arrival delayed without contention");
      queue_count <= queue_count_next;
    end
  end

  // each queue slot behind its own clock gate
  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_queue
    logic clk_slot;
    arrival_t slot_q;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(push && queue_tail == 3'(slot)),
      .test_enable(scan_en),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_q <= incoming;
    end

    assign queue[slot] = slot_q;
  end

  // records formed for the head, or for a new arrival that becomes the head
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      served_prompt <= '0;
      served_delayed <= '0;
    end else if (dp_reset || pop || (queue_empty && !form)) begin
      served_prompt <= '0;
      served_delayed <= '0;
    end else if (form) begin
      served_prompt <= queue_empty ? ~remaining_prompt & incoming.prompt : served_prompt | ~remaining_prompt & active.prompt;
      served_delayed <= queue_empty ? ~remaining_delayed & incoming.delayed : served_delayed | ~remaining_delayed & active.delayed;
    end
  end

  // record and delayed entry update
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      pair_valid <= form & ~dp_reset;
      entry_valid <= form & is_delayed & ~dp_reset;
    end
  end

  logic clk_record;

  clock_gate u_record_gate (
    .clk(clk_core),
    .enable(form),
    .test_enable(scan_en),
    .gated_clk(clk_record)
  );

  always_ff @(posedge clk_record) begin
    pair_record <= {(is_delayed ? REC_DELAYED : REC_PROMPT), active.sector, active.crystal,
                    read_sector, read_crystal, record_difference, active.ts[39:18]};
    entry_sector <= read_sector;
    entry_crystal <= read_crystal;
    entry_half <= active.half;
  end

  // merge stall from registered state
  logic [5:0] oldest_age;
  assign oldest_age = write_count - queue[queue_head].base;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_stall <= 1'b0;
    end else begin
      pair_stall <= (queue_count_next >= 4'(STALL_COUNT)) | (~queue_empty & (oldest_age >= 6'(STALL_AGE)));
    end
  end

  // a matched entry must still be in the window when its record is formed
  always_ff @(posedge clk_core) begin
    if (active_valid && !dp_reset) begin
      assert ((read_position >= 6'(WINDOW_DEPTH + HISTORY)) !== 1'b1)
        else $error("window history entry overwritten while referenced");
    end
  end

  // halves still owed to the counters
  always_comb begin
    half_pending = '0;
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_valid[q]) begin
        half_pending[queue[q].half] = 1'b1;
      end
    end
    if (match_valid) begin
      half_pending[match_half] = 1'b1;
    end
    if (entry_valid) begin
      half_pending[entry_half] = 1'b1;
    end
  end

endmodule
