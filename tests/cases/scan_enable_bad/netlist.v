// bad input of scripts/check_scan_enable.py: the second flop's SCE comes from
// a logic gate, so scan_en does not hold it at 0
module scan_enable_bad (scan_en, clk, reset_b, d, q);
  input scan_en;
  input clk;
  input reset_b;
  input d;
  output q;
  wire scan_en_core;
  wire scan_en_buffered;
  wire stage;
  wire gated;
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en),
    .p2c(scan_en_core));
  sg13g2_buf_2 scan_en_buffer (.A(scan_en_core),
    .X(scan_en_buffered));
  sg13g2_sdfrbpq_1 first (.Q(stage),
    .CLK(clk),
    .RESET_B(reset_b),
    .SCD(d),
    .D(d),
    .SCE(scan_en_buffered));
  sg13g2_nand2_1 logic_gate (.Y(gated),
    .A(scan_en_buffered),
    .B(stage));
  sg13g2_sdfrbpq_1 second (.Q(q),
    .CLK(clk),
    .RESET_B(reset_b),
    .SCD(stage),
    .D(stage),
    .SCE(gated));
endmodule
