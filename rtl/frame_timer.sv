module frame_timer (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            dp_reset,

  input  logic            item_valid,
  input  logic [39:0]     item_ts,
  input  logic [20:0]     frame_len_us,

  input  logic            pass_busy,
  input  logic [1:0]      pair_half_pending,
  input  logic [3:0][1:0] bank_half_pending,

  input  logic [3:0]      watchdog_fire,
  input  logic            pair_drop,
  input  logic [3:0]      saturate,
  input  logic [3:0]      saturate_half,
  input  logic [3:0]      flag_overflow,
  input  logic [3:0]      flag_late,

  output logic            frame_parity,
  output logic [15:0]     frame_index,
  output logic            frame_boundary,

  output logic            frame_closed,
  output logic [15:0]     closed_index,
  output logic [5:0]      closed_flags,
  output logic [39:0]     closed_start_ts
);

endmodule
