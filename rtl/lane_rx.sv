module lane_rx (
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic [7:0]  lane_data,
  input  logic        lane_frame,

  input  logic [8:0]  rd_ptr_gray,
  output logic [8:0]  wr_ptr_gray,
  output logic [3:0]  overflow_gray,
  output logic [3:0]  frame_error_gray,

  output logic        sram_men,
  output logic        sram_wen,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din
);

endmodule
