module merge
  import ascolite_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              dp_reset,
  input  logic              merge_hold,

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
  output logic [23:0]       last_ts
);

endmodule
