module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        macro_bist_en;
  logic        macro_write;
  logic        macro_read;
  logic [9:0]  macro_addr;
  logic [63:0] macro_data;

  mbist_collar #(
    .WIDTH(64),
    .ADDRESS_BITS(10)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail),
    .macro_bist_en(macro_bist_en),
    .macro_write(macro_write),
    .macro_read(macro_read),
    .macro_addr(macro_addr),
    .macro_data(macro_data),
    .macro_dout(dout)
  );

  // dout changes only on reads
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(~wen),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_write | macro_read),
    .A_BIST_WEN(macro_write),
    .A_BIST_REN(macro_read),
    .A_BIST_ADDR(macro_addr),
    .A_BIST_DIN(macro_data),
    .A_BIST_BM({64{1'b1}})
  );

  // BIST_EN moves only with both enables low the cycle before and after
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $changed(macro_bist_en) |-> ($past(men || macro_write || macro_read) || (men || macro_write || macro_read)) !== 1'b1)
    else $error("sram_1p_1024x64: BIST_EN changed with MEN or BIST_MEN high");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $changed(macro_bist_en) |=> (men || macro_write || macro_read) !== 1'b1)
    else $error("sram_1p_1024x64: MEN or BIST_MEN high right after a BIST_EN change");

endmodule
