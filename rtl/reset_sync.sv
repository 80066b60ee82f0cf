module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shifting must not reset flops through the synchronizer. The bypass is
  // one kit mux because synthesis builds a plain select with a consensus term
  // that carries rst_n around the synchronizer even with test_mode held low.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule
