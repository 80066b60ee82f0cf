module sector_totals (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             dp_reset,

  input  logic             arrival_valid,
  input  logic [1:0]       arrival_sector,
  input  logic             arrival_half,
  input  logic             entry_valid,
  input  logic [3:0]       entry_pair,
  input  logic             entry_half,

  input  logic             frame_parity,
  input  logic             frame_boundary,

  output logic [3:0][24:0] tot_singles,
  output logic [9:0][31:0] tot_delayed,
  output logic [31:0]      delayed_total
);

endmodule
