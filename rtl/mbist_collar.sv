module mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [9:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_compare,
  input  logic                    bist_expect,
  output logic                    bist_fail,

  output logic                    macro_bist_en,
  output logic                    macro_write,
  output logic                    macro_read,
  output logic [ADDRESS_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]        macro_data,
  input  logic [WIDTH-1:0]        macro_dout
);

  logic             clk_collar;
  logic             selected;
  logic [3:1]       compare_stage;
  logic [3:1]       expect_stage;
  logic [WIDTH-1:0] dout_stage;

  // closed outside a BIST run, where the read data flops would follow every functional read
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(bist_en | macro_bist_en),
    .test_enable(scan_en),
    .gated_clk(clk_collar)
  );

  // a smaller memory takes part only in the low part of the address range
  assign selected = (bist_addr >> ADDRESS_BITS) == 10'd0;

  // controls registered at the macro
  always_ff @(posedge clk_collar or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      compare_stage <= 3'd0;
    end else begin
      macro_bist_en <= bist_en;
      macro_write <= bist_men & bist_wen & selected;
      macro_read <= bist_men & bist_ren & selected;
      compare_stage <= {compare_stage[2:1], bist_compare & selected};
    end
  end

  always_ff @(posedge clk_collar) begin
    macro_addr <= bist_addr[ADDRESS_BITS-1:0];
    macro_data <= {WIDTH{bist_data}};
    expect_stage <= {expect_stage[2:1], bist_expect};
  end

  // read data registered with no logic in front, then compared
  always_ff @(posedge clk_collar) begin
    dout_stage <= macro_dout;
  end

  always_ff @(posedge clk_collar or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_stage[3] && (dout_stage != {WIDTH{expect_stage[3]}});
    end
  end

endmodule
