module window
  import ascolite_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    dp_reset,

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

  always_ff @(posedge clk_core) begin
    if (select_valid) begin
      arrival_sector <= select_single.sector;
      arrival_crystal <= select_single.crystal;
      arrival_energy <= select_single.energy;
      for (int g = 0; g < GROUPS; g++) begin
        arrival_ts[g] <= select_single.ts;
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

  always_ff @(posedge clk_core) begin
    if (qualified) begin
      entry_sector <= {entry_sector[SLOTS-2:0], arrival_sector};
      entry_crystal <= {entry_crystal[SLOTS-2:0], arrival_crystal};
      entry_ts_high <= {entry_ts_high[DEPTH-2:0], arrival_ts[0][39:16]};
      entry_ts_low <= {entry_ts_low[SLOTS-2:0], arrival_ts[0][15:0]};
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

  always_ff @(posedge clk_core) begin
    if (qualified) begin
      stage2_sector <= arrival_sector;
      stage2_crystal <= arrival_crystal;
      stage2_ts <= arrival_ts[0];
      stage2_base <= write_count;
      stage2_difference <= difference_low;
      stage2_far <= difference_far;
      stage2_entry_valid <= entry_valid;
      stage2_entry_sector <= entry_sector[DEPTH-1:0];
    end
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

  always_ff @(posedge clk_core) begin
    if (stage2_valid) begin
      stage3_sector <= stage2_sector;
      stage3_crystal <= stage2_crystal;
      stage3_ts <= stage2_ts;
      stage3_base <= stage2_base;
      stage3_half <= frame_parity;
      stage3_prompt <= prompt_range;
      stage3_delayed <= delayed_range;
      stage3_entry_valid <= stage2_entry_valid;
      stage3_entry_sector <= stage2_entry_sector;
    end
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

  always_ff @(posedge clk_core) begin
    if (stage3_valid) begin
      match_prompt <= stage3_prompt & pair_enabled;
      match_delayed <= stage3_delayed & pair_enabled;
      match_sector <= stage3_sector;
      match_crystal <= stage3_crystal;
      match_ts <= stage3_ts;
      match_half <= stage3_half;
      match_base <= stage3_base;
    end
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
