`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD_NS = 40.0;

  logic core_clk = 1'b0;
  logic [7:0] lane_data [4];
  logic [3:0] lane_frame = '0;
  logic [15:0] out_data;
  logic out_valid;
  logic out_clk;
  logic spi_miso;
  logic pmon_out;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors = 0;
  int checked [CHAINS];
  int longest = 0;

  ascolite dut (
    .core_clk(core_clk),
    .link_clk(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_frame(lane_frame[0]),
    .lane1_frame(lane_frame[1]),
    .lane2_frame(lane_frame[2]),
    .lane3_frame(lane_frame[3]),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .pmon_out(pmon_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    int cycles;
    for (int l = 0; l < 4; l++) lane_data[l] = '0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
      checked[k] = 0;
    end
    cycles = longest + PATTERN_BITS;

    // drive after each rising edge, sample just before the next
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge core_clk);
      #(PERIOD_NS / 4);
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = $urandom_range(1, 0);
        pattern[k].push_back(value);
        lane_data[k / 2][k % 2] = value;
      end
      #(PERIOD_NS / 2);
      for (int k = 0; k < CHAINS; k++) begin
        int sent;
        sent = cycle - length[k];
        if (sent < 1 || sent > PATTERN_BITS) continue;
        checked[k]++;
        if (out_data[k] !== pattern[k][sent - 1]) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d: bit %0d arrived as %b after %0d cycles, expected %b",
                     k, sent, out_data[k], length[k], pattern[k][sent - 1]);
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, %0d bits checked", k, length[k], checked[k]);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
