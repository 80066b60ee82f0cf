module window
  import ascolite_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    dp_reset,
  input  logic                    scan_en,

  input  logic                    select_valid,
  input  single_t                 select_single,

  input  logic [11:0]             coinc_width,
  input  logic [13:0]             delay_offset,
  input  logic [9:0]              energy_low,
  input  logic [9:0]              energy_high,
  input  logic [9:0]              pair_mask,
  input  logic                    frame_parity,

  output logic                    match_valid,
  output logic [WINDOW_DEPTH-1:0] match_prompt,
  output logic [WINDOW_DEPTH-1:0] match_delayed,
  output logic [1:0]              match_sector,
  output logic [9:0]              match_crystal,
  output logic [39:0]             match_ts,
  output logic                    match_half,
  output logic [5:0]              match_base,
  output logic [13:0]             match_offset,

  output logic [5:0]              write_count,
  input  logic [5:0]              read_position,
  output logic [1:0]              read_sector,
  output logic [9:0]              read_crystal,
  output logic [15:0]             read_ts
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int SLOTS = WINDOW_DEPTH + HISTORY;
  localparam int GROUP = 8;
  localparam int GROUPS = (WINDOW_DEPTH + GROUP - 1) / GROUP;

  // entries, newest first, with history kept only for records
  logic [DEPTH-1:0] entry_valid;
  logic [SLOTS-1:0][1:0] entry_sector;
  logic [SLOTS-1:0][9:0] entry_crystal;
  logic [DEPTH-1:0][39:16] entry_ts_high;
  logic [SLOTS-1:0][15:0] entry_ts_low;

  // cycle 1 arrival, one timestamp copy per group of entries
  logic arrival_valid;
  logic [1:0] arrival_sector;
  logic [9:0] arrival_crystal;
  logic [9:0] arrival_energy;
  logic [GROUPS-1:0][39:0] arrival_ts;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= select_valid & ~dp_reset;
    end
  end

  // one clock gate for each timestamp copy, the first also loads the other fields
  for (genvar g = 0; g < GROUPS; g++) begin : g_arrival
    logic clk_arrival;
    logic [39:0] ts_q;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(select_valid),
      .test_enable(scan_en),
      .gated_clk(clk_arrival)
    );

    always_ff @(posedge clk_arrival) begin
      ts_q <= select_single.ts;
    end

    assign arrival_ts[g] = ts_q;

    if (g == 0) begin : g_fields
      always_ff @(posedge clk_arrival) begin
        arrival_sector <= select_single.sector;
        arrival_crystal <= select_single.crystal;
        arrival_energy <= select_single.energy;
      end
    end
  end

  logic qualified;
  assign qualified = arrival_valid & (arrival_energy >= energy_low) & (arrival_energy <= energy_high);

  logic [DEPTH-1:0][15:0] difference_low;
  logic [DEPTH-1:0] difference_far;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      logic [39:0] difference;
      difference = arrival_ts[p / GROUP] - {entry_ts_high[p], entry_ts_low[p]};
      difference_low[p] = difference[15:0];
      difference_far[p] = |difference[39:16];
    end
  end

  // shift in the qualified arrival
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
      write_count <= '0;
    end else if (dp_reset) begin
      entry_valid <= '0;
      write_count <= '0;
    end else if (qualified) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
      write_count <= write_count + 6'd1;
    end
  end

  // The shift register, the cycle 2 registers and the range inputs all load
  // on a qualified arrival, so one gate clocks them. A gate for each slot put
  // every slot on a subtree of its own, and the slots' copies into the next
  // slot then needed hold cells.
  logic clk_qualified;

  clock_gate u_qualified_gate (
    .clk(clk_core),
    .enable(qualified),
    .test_enable(scan_en),
    .gated_clk(clk_qualified)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic clk_entry;
    logic [1:0] sector_q;
    logic [9:0] crystal_q;
    logic [15:0] ts_low_q;

    assign clk_entry = clk_qualified;

    if (slot == 0) begin : g_first
      always_ff @(posedge clk_entry) begin
        sector_q <= arrival_sector;
        crystal_q <= arrival_crystal;
        ts_low_q <= arrival_ts[0][15:0];
      end
    end else begin : g_next
      always_ff @(posedge clk_entry) begin
        sector_q <= entry_sector[slot-1];
        crystal_q <= entry_crystal[slot-1];
        ts_low_q <= entry_ts_low[slot-1];
      end
    end

    assign entry_sector[slot] = sector_q;
    assign entry_crystal[slot] = crystal_q;
    assign entry_ts_low[slot] = ts_low_q;

    // the high timestamp bits are kept for the window's entries only
    if (slot == 0) begin : g_high_first
      logic [39:16] ts_high_q;

      always_ff @(posedge clk_entry) begin
        ts_high_q <= arrival_ts[0][39:16];
      end

      assign entry_ts_high[0] = ts_high_q;
    end else if (slot < DEPTH) begin : g_high_next
      logic [39:16] ts_high_q;

      always_ff @(posedge clk_entry) begin
        ts_high_q <= entry_ts_high[slot-1];
      end

      assign entry_ts_high[slot] = ts_high_q;
    end
  end

  // cycle 2 range tests
  logic stage2_valid;
  logic [1:0] stage2_sector;
  logic [9:0] stage2_crystal;
  logic [39:0] stage2_ts;
  logic [5:0] stage2_base;
  logic [DEPTH-1:0][15:0] stage2_difference;
  logic [DEPTH-1:0] stage2_far;
  logic [DEPTH-1:0] stage2_entry_valid;
  logic [DEPTH-1:0][1:0] stage2_entry_sector;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= qualified & ~dp_reset;
    end
  end

  logic clk_stage2;

  assign clk_stage2 = clk_qualified;

  always_ff @(posedge clk_stage2) begin
    stage2_sector <= arrival_sector;
    stage2_crystal <= arrival_crystal;
    stage2_ts <= arrival_ts[0];
    stage2_base <= write_count;
  end

  // the range inputs of each group of entries
  for (genvar g = 0; g < GROUPS; g++) begin : g_stage2
    localparam int FIRST = g * GROUP;
    localparam int LAST = (FIRST + GROUP < DEPTH ? FIRST + GROUP : DEPTH) - 1;
    logic clk_group;
    logic [LAST-FIRST:0][15:0] difference_q;
    logic [LAST-FIRST:0] far_q;
    logic [LAST-FIRST:0] valid_q;
    logic [LAST-FIRST:0][1:0] sector_q;

    assign clk_group = clk_qualified;

    always_ff @(posedge clk_group) begin
      difference_q <= difference_low[LAST:FIRST];
      far_q <= difference_far[LAST:FIRST];
      valid_q <= entry_valid[LAST:FIRST];
      sector_q <= entry_sector[LAST:FIRST];
    end

    assign stage2_difference[LAST:FIRST] = difference_q;
    assign stage2_far[LAST:FIRST] = far_q;
    assign stage2_entry_valid[LAST:FIRST] = valid_q;
    assign stage2_entry_sector[LAST:FIRST] = sector_q;
  end

  logic [DEPTH-1:0] prompt_range;
  logic [DEPTH-1:0] delayed_range;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      logic [16:0] shifted;
      shifted = {1'b0, stage2_difference[p]} - {3'b000, delay_offset};
      prompt_range[p] = ~stage2_far[p] & (stage2_difference[p][15:12] == 4'h0) & (stage2_difference[p][11:0] < coinc_width);
      delayed_range[p] = ~stage2_far[p] & (shifted[16:12] == 5'h00) & (shifted[11:0] < coinc_width);
    end
  end

  // cycle 3 sector pair and entry valid masks
  logic stage3_valid;
  logic [1:0] stage3_sector;
  logic [9:0] stage3_crystal;
  logic [39:0] stage3_ts;
  logic [5:0] stage3_base;
  logic stage3_half;
  logic [13:0] stage3_offset;
  logic [DEPTH-1:0] stage3_prompt;
  logic [DEPTH-1:0] stage3_delayed;
  logic [DEPTH-1:0] stage3_entry_valid;
  logic [DEPTH-1:0][1:0] stage3_entry_sector;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & ~dp_reset;
    end
  end

  logic clk_stage3;

  clock_gate u_stage3_gate (
    .clk(clk_core),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    stage3_sector <= stage2_sector;
    stage3_crystal <= stage2_crystal;
    stage3_ts <= stage2_ts;
    stage3_base <= stage2_base;
    stage3_half <= frame_parity;
    stage3_offset <= delay_offset;
    stage3_prompt <= prompt_range;
    stage3_delayed <= delayed_range;
    stage3_entry_valid <= stage2_entry_valid;
    stage3_entry_sector <= stage2_entry_sector;
  end

  logic [DEPTH-1:0] pair_enabled;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      pair_enabled[p] = pair_mask[pair_index(stage3_sector, stage3_entry_sector[p])] & stage3_entry_valid[p];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= stage3_valid & ~dp_reset;
    end
  end

  logic clk_match;

  clock_gate u_match_gate (
    .clk(clk_core),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gated_clk(clk_match)
  );

  always_ff @(posedge clk_match) begin
    match_prompt <= stage3_prompt & pair_enabled;
    match_delayed <= stage3_delayed & pair_enabled;
    match_sector <= stage3_sector;
    match_crystal <= stage3_crystal;
    match_ts <= stage3_ts;
    match_half <= stage3_half;
    match_base <= stage3_base;
    match_offset <= stage3_offset;
  end

  // record read port
  always_comb begin
    read_sector = '0;
    read_crystal = '0;
    read_ts = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (read_position == 6'(p)) begin
        read_sector = entry_sector[p];
        read_crystal = entry_crystal[p];
        read_ts = entry_ts_low[p];
      end
    end
  end

endmodule
