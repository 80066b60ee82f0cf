module counter_bank #(
  parameter logic [1:0] SECTOR = 2'd0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_reset,
  input  logic        clear_active,
  input  logic [9:0]  clear_addr,

  input  logic        arrival_valid,
  input  logic [1:0]  arrival_sector,
  input  logic [9:0]  arrival_crystal,
  input  logic        arrival_half,
  input  logic [5:0]  arrival_delayed,

  input  logic        entry_valid,
  input  logic [1:0]  entry_sector,
  input  logic [9:0]  entry_crystal,
  input  logic        entry_half,

  output logic        queue_high,
  output logic        queue_busy,
  output logic [1:0]  half_pending,
  output logic        saturate,
  output logic        saturate_half,

  input  logic        cnt_rd_req,
  input  logic [9:0]  cnt_rd_addr,
  output logic        cnt_rd_valid,
  output logic [63:0] cnt_rd_data,

  input  logic        pass_req,
  input  logic [9:0]  pass_addr,
  input  logic        pass_half,
  output logic        pass_ack,
  output logic [15:0] pass_singles,
  output logic [15:0] pass_delayed,

  output logic        sram_men,
  output logic        sram_wen,
  output logic [9:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout
);

endmodule
