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

endmodule
