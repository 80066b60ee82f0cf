module out_queue
  import ascolite_pkg::*;
(
  input  logic    clk_core,
  input  logic    rst_core_n,
  input  logic    dp_reset,
  input  logic    scan_en,

  input  logic    pair_valid,
  input  record_t pair_record,
  output logic    pair_drop,

  input  logic    rate_valid,
  input  record_t rate_record,
  output logic    rate_ready,

  output logic    record_valid,
  output record_t record_data,
  input  logic    record_take
);

  localparam int PAIR_DEPTH = 16;
  localparam int RATE_DEPTH = 4;

  record_t    pair_memory [PAIR_DEPTH];
  record_t    rate_memory [RATE_DEPTH];
  logic [4:0] pair_write;
  logic [4:0] pair_read;
  logic [2:0] rate_write;
  logic [2:0] rate_read;
  logic       pair_full;
  logic       pair_empty;
  logic       rate_full;
  logic       rate_empty;
  logic       pair_push;
  logic       rate_push;
  logic       take_rate;
  logic       last_was_pair;

  assign pair_empty = pair_write == pair_read;
  assign pair_full = pair_write == {~pair_read[4], pair_read[3:0]};
  assign rate_empty = rate_write == rate_read;
  assign rate_full = rate_write == {~rate_read[2], rate_read[1:0]};

  assign pair_push = pair_valid && !pair_full && !dp_reset;
  assign rate_ready = !rate_full && !dp_reset;
  assign rate_push = rate_valid && rate_ready;

  // storage, each entry behind its own clock gate
  for (genvar entry = 0; entry < PAIR_DEPTH; entry++) begin : g_pair_entry
    logic clk_entry;
    record_t record_q;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(pair_push && pair_write[3:0] == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      record_q <= pair_record;
    end

    assign pair_memory[entry] = record_q;
  end

  for (genvar entry = 0; entry < RATE_DEPTH; entry++) begin : g_rate_entry
    logic clk_entry;
    record_t record_q;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(rate_push && rate_write[1:0] == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      record_q <= rate_record;
    end

    assign rate_memory[entry] = record_q;
  end

  // alternate between the two sources when both hold records
  assign take_rate = !rate_empty && (pair_empty || last_was_pair);
  assign record_valid = !pair_empty || !rate_empty;
  assign record_data = take_rate ? rate_memory[rate_read[1:0]] : pair_memory[pair_read[3:0]];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_write <= 5'd0;
      pair_read <= 5'd0;
      rate_write <= 3'd0;
      rate_read <= 3'd0;
      last_was_pair <= 1'b0;
      pair_drop <= 1'b0;
    end else if (dp_reset) begin
      pair_write <= 5'd0;
      pair_read <= 5'd0;
      rate_write <= 3'd0;
      rate_read <= 3'd0;
      last_was_pair <= 1'b0;
      pair_drop <= 1'b0;
    end else begin
      pair_drop <= pair_valid && pair_full;
      if (pair_push) begin
        pair_write <= pair_write + 5'd1;
      end
      if (rate_push) begin
        rate_write <= rate_write + 3'd1;
      end
      if (record_take) begin
        if (take_rate) begin
          rate_read <= rate_read + 3'd1;
        end else begin
          pair_read <= pair_read + 5'd1;
        end
        last_was_pair <= !take_rate;
      end
    end
  end

endmodule
