`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 10.0;
  localparam real LINK_NS = 10.0;
  localparam real SPI_NS = 100.0;
  localparam int RESET_NS = 100;
  localparam int SETTLE_CYCLES = 5;
  localparam int RUN_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] out_data;
  logic out_valid;
  logic out_clk;
  logic spi_miso;
  logic pmon_out;

  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;

  ascolite dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .lane0_data(8'd0),
    .lane1_data(8'd0),
    .lane2_data(8'd0),
    .lane3_data(8'd0),
    .lane0_frame(1'b0),
    .lane1_frame(1'b0),
    .lane2_frame(1'b0),
    .lane3_frame(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .pmon_out(pmon_out)
  );

  // link_clk runs at a fixed offset, since it is asynchronous to core_clk
  always #(CORE_NS / 2) core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #(LINK_NS / 2) link_clk = ~link_clk;
  end
  always #(SPI_NS / 2) spi_sclk = ~spi_sclk;

  task automatic check(input string when_seen);
    samples++;
    if ($isunknown({out_valid, out_clk, spi_miso, out_data})) begin
      errors++;
      if (errors <= 20)
        $display("%0.1f ns %s: out_valid %b out_clk %b spi_miso %b out_data %b",
                 $realtime, when_seen, out_valid, out_clk, spi_miso, out_data);
    end
  endtask

  // sample at each rising edge, a quarter period after it, and at the falling edge
  always @(posedge core_clk) begin
    if (checking) begin
      check("core_clk rise");
      #(CORE_NS / 4) check("after core_clk rise");
    end
  end
  always @(negedge core_clk) if (checking) check("core_clk fall");

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("%0d samples from %0d cycles after reset", samples, SETTLE_CYCLES);
    if (samples == 0) $display("RESET X FAIL: nothing sampled");
    else if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d samples with unknown outputs", errors);
    $finish;
  end

endmodule
