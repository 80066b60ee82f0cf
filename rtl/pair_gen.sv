module pair_gen
  import ascolite_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    dp_reset,

  input  logic                    match_valid,
  input  logic [WINDOW_DEPTH-1:0] match_prompt,
  input  logic [WINDOW_DEPTH-1:0] match_delayed,
  input  logic [1:0]              match_sector,
  input  logic [9:0]              match_crystal,
  input  logic [39:0]             match_ts,
  input  logic                    match_half,
  input  logic [5:0]              match_base,

  input  logic [5:0]              write_count,
  output logic [5:0]              read_position,
  input  logic [1:0]              read_sector,
  input  logic [9:0]              read_crystal,
  input  logic [15:0]             read_ts,

  input  logic [13:0]             delay_offset,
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
  output logic [3:0]              entry_pair,

  output logic                    pair_stall,
  output logic [1:0]              half_pending
);

endmodule
