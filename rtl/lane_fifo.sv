module lane_fifo
  import ascolite_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_reset_core,
  input  logic        lane_enable,

  input  logic [8:0]  wr_ptr_gray,
  output logic [8:0]  rd_ptr_gray,
  input  logic [3:0]  overflow_gray,
  input  logic [3:0]  frame_error_gray,

  output logic        sram_men,
  output logic [8:0]  sram_addr,
  input  logic [31:0] sram_dout,

  output logic        in_merge,
  output logic        item_valid,
  output item_t       item,
  input  logic        item_ready,
  input  logic        lane_has_item,
  input  logic        last_valid,
  input  logic [23:0] last_ts,

  output logic        watchdog_fire,
  output logic        flag_overflow,
  output logic        flag_late,
  output logic [11:0] overflow_count,
  output logic [11:0] late_count,
  output logic [7:0]  frame_error_count
);

endmodule
