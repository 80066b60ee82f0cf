module sram_2p_512x32 (
  input  logic        clk_a,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        clk_b,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  input  logic        rst_n,
  input  logic        scan_en,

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
  logic [8:0]  macro_addr;
  logic [31:0] macro_data;

  // BIST runs both ports on clk_b
  mbist_collar #(
    .WIDTH(32),
    .ADDRESS_BITS(9)
  ) u_collar (
    .clk(clk_b),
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
    .macro_dout(b_dout)
  );

  // port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk_a),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk_b),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_write),
    .A_BIST_WEN(macro_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(macro_addr),
    .A_BIST_DIN(macro_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk_b),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk_b),
    .B_BIST_EN(macro_bist_en),
    .B_BIST_MEN(macro_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(macro_read),
    .B_BIST_ADDR(macro_addr),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM({32{1'b1}})
  );

  // BIST_EN moves only with the enables of both ports low the cycle before and after; the lane reset holds a_men low
  assert property (@(posedge clk_b) disable iff (rst_n !== 1'b1)
    $changed(macro_bist_en) |-> ($past(a_men || b_men || macro_write || macro_read) || (a_men || b_men || macro_write || macro_read)) !== 1'b1)
    else $error("sram_2p_512x32: BIST_EN changed with MEN or BIST_MEN high");

  assert property (@(posedge clk_b) disable iff (rst_n !== 1'b1)
    $changed(macro_bist_en) |=> (a_men || b_men || macro_write || macro_read) !== 1'b1)
    else $error("sram_2p_512x32: MEN or BIST_MEN high right after a BIST_EN change");

endmodule
