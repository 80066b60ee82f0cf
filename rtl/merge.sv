module merge
  import ascolite_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              dp_reset,
  input  logic              merge_hold,
  input  logic              scan_en,

  input  logic [3:0]        lane_active,
  input  logic [3:0]        fifo_valid,
  input  item_t [3:0]       fifo_item,
  output logic [3:0]        fifo_ready,
  output logic [3:0]        lane_has_item,

  input  logic              pair_stall,
  input  logic [3:0]        bank_high,

  output logic              select_valid,
  output single_t           select_single,

  output logic              item_valid,
  output logic [39:0]       item_ts,
  output logic              last_valid,
  output logic [MERGE_TS_BITS-1:0] last_ts
);

  item_t [3:0] head;
  item_t [3:0] successor;
  logic [3:0] head_valid;
  logic [3:0] successor_valid;

  // pairwise order on modular timestamps of MERGE_TS_BITS
  logic [3:0][3:0] earlier;
  logic [3:0] wins;
  logic [3:0] pop;
  logic all_heads;
  logic stall;
  logic go;
  logic winner_marker;
  logic winner_successor;
  logic take;
  item_t winner;
  logic [1:0] winner_lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [MERGE_TS_BITS-1:0] difference;
        difference = head[i].ts[MERGE_TS_BITS-1:0] - head[j].ts[MERGE_TS_BITS-1:0];
        earlier[i][j] = difference[MERGE_TS_BITS-1];
      end
    end
  end

  // lowest lane wins on equal timestamps
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = lane_active[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (~lane_active[j] | earlier[i][j]);
        end else if (j > i) begin
          wins[i] = wins[i] & (~lane_active[j] | ~earlier[j][i]);
        end
      end
    end
  end

  assign all_heads = &(~lane_active | head_valid);
  assign stall = dp_reset | merge_hold | pair_stall | (|bank_high);
  assign go = ~stall & (|lane_active) & all_heads;

  always_comb begin
    winner = '0;
    winner_lane = 2'd0;
    winner_successor = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (wins[i]) begin
        winner = winner | head[i];
        winner_lane = winner_lane | 2'(i);
        winner_successor = winner_successor | successor_valid[i];
      end
    end
  end

  // a marker leaves only when its successor is present
  assign winner_marker = winner.marker;
  assign take = go & (~winner_marker | winner_successor);
  assign pop = take ? wins : 4'b0000;

  assign select_valid = take & ~winner_marker;
  assign select_single.sector = winner_lane;
  assign select_single.crystal = winner.crystal;
  assign select_single.energy = winner.energy;
  assign select_single.ts = winner.ts;

  assign fifo_ready = ~successor_valid;
  // a marker head waits for its successor, so alone it is no item to take
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_has_item[i] = (head_valid[i] & ~head[i].marker) | successor_valid[i];
    end
  end

  // heads and successors
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 4'b0000;
      successor_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic advance;
        advance = ~head_valid[i] | pop[i];
        if (dp_reset || !lane_active[i]) begin
          head_valid[i] <= 1'b0;
          successor_valid[i] <= 1'b0;
        end else begin
          if (advance) begin
            head_valid[i] <= successor_valid[i];
          end
          successor_valid[i] <= successor_valid[i] ? ~advance : fifo_valid[i];
        end
      end
    end
  end

  // a head or successor is loaded only with a valid item, since its
  // contents are never read while its valid flag is low
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic clk_head;
    logic clk_successor;
    item_t head_q;
    item_t successor_q;

    clock_gate u_head_gate (
      .clk(clk_core),
      .enable((~head_valid[lane] | pop[lane]) & successor_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(clk_head)
    );

    clock_gate u_successor_gate (
      .clk(clk_core),
      .enable(~successor_valid[lane] & fifo_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(clk_successor)
    );

    always_ff @(posedge clk_head) begin
      head_q <= successor_q;
    end

    always_ff @(posedge clk_successor) begin
      successor_q <= fifo_item[lane];
    end

    assign head[lane] = head_q;
    assign successor[lane] = successor_q;
  end

  // merged timestamp for the frame timer and the late check
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      item_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      item_valid <= take;
      if (dp_reset) begin
        last_valid <= 1'b0;
      end else if (take) begin
        last_valid <= 1'b1;
      end
    end
  end

  logic clk_item;

  clock_gate u_item_gate (
    .clk(clk_core),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(clk_item)
  );

  always_ff @(posedge clk_item) begin
    item_ts <= winner.ts;
  end

  assign last_ts = item_ts[MERGE_TS_BITS-1:0];

  // merged singles never go back in time
  logic order_known;
  logic [39:0] order_ts;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      order_known <= 1'b0;
    end else if (dp_reset) begin
      order_known <= 1'b0;
    end else if (select_valid) begin
      order_known <= 1'b1;
      if (order_known) begin
        assert (($signed(select_single.ts - order_ts) < 0) !== 1'b1)
          else $error("merge output timestamp decreased");
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (select_valid) begin
      order_ts <= select_single.ts;
    end
  end

endmodule
