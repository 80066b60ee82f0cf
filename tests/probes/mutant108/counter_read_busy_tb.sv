`timescale 1ns/1ps

module counter_read_busy_tb;

  localparam int SLOT_LSB = 5120;
  localparam logic [39:0] TS_MASK = 40'hFF_FFFF_FFFF;
  localparam logic [9:0] CRYSTAL = 10'd21;
  localparam int READS = 16;
  localparam int POLLS = 10;

  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_FRAME_STATUS = 7'h09;
  localparam logic [6:0] REG_LANE_COUNTS0 = 7'h0A;
  localparam logic [6:0] REG_COUNTER_ADDR = 7'h10;
  localparam logic [6:0] REG_COUNTER_LO = 7'h11;
  localparam logic [6:0] REG_COUNTER_HI = 7'h12;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic [7:0] lane_data [4];
  logic lane_frame [4];
  wire spi_miso;
  wire [15:0] out_data;
  wire out_valid;
  wire out_clk;
  wire pmon_out;

  ascolite dut (
    .lane0_data(lane_data[0]),
    .lane0_frame(lane_frame[0]),
    .lane1_data(lane_data[1]),
    .lane1_frame(lane_frame[1]),
    .lane2_data(lane_data[2]),
    .lane2_frame(lane_frame[2]),
    .lane3_data(lane_data[3]),
    .lane3_frame(lane_frame[3]),
    .link_clk(link_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_clk(out_clk),
    .pmon_out(pmon_out),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  always #5 core_clk = ~core_clk;

  initial begin
    #2.7;
    forever #5 link_clk = ~link_clk;
  end

  int errors = 0;

  task automatic fail(input string text);
    $display("probe: %s (at %0t)", text, $time);
    errors++;
  endtask

  // lane 0 carries a single in every slot while traffic is on, the others only markers
  bit traffic = 1'b0;
  longint singles_sent = 0;
  logic [39:0] now_ts = 40'h01_0000_0000;
  logic [63:0] item [4];
  int beat = 0;
  event slot_start;

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = 8'h00;
      lane_frame[l] = 1'b0;
    end
  end

  always @(posedge link_clk) begin
    if (beat == 0) begin
      now_ts = (now_ts + SLOT_LSB) & TS_MASK;
      for (int l = 0; l < 4; l++) item[l] = {1'b1, 23'd0, now_ts};
      if (traffic) begin
        item[0] = {4'd0, CRYSTAL, 10'd512, now_ts};
        singles_sent++;
      end
      -> slot_start;
    end
    for (int l = 0; l < 4; l++) begin
      lane_data[l] <= item[l][63 - 8 * beat -: 8];
      lane_frame[l] <= (beat == 0);
    end
    beat = (beat + 1) % 8;
  end

  // spi host, mode 0, eight dummy clocks before read data
  task automatic spi_clock(input logic mosi_bit, output logic miso_bit);
    spi_mosi = mosi_bit;
    #50;
    miso_bit = spi_miso;
    spi_sclk = 1'b1;
    #50;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_stop();
    spi_mosi = 1'b0;
    #50;
    spi_cs_n = 1'b1;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    logic [39:0] word;
    logic unused;
    word = {1'b1, addr, data};
    spi_cs_n = 1'b0;
    #50;
    for (int i = 39; i >= 0; i--) spi_clock(word[i], unused);
    spi_stop();
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    logic [7:0] command;
    logic bit_in;
    command = {1'b0, addr};
    data = '0;
    spi_cs_n = 1'b0;
    #50;
    for (int n = 1; n <= 48; n++) begin
      spi_clock(n <= 8 ? command[8 - n] : 1'b0, bit_in);
      if (n >= 17) data = {data[30:0], bit_in};
    end
    spi_stop();
  endtask

  // counter read of sector 0, giving the singles of the current half
  task automatic counter_read(input int index, input logic half, output bit ready, output logic [15:0] singles);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    spi_write(REG_COUNTER_ADDR, {22'd0, CRYSTAL});
    status = '0;
    for (polls = 0; polls < POLLS && !status[31]; polls++) spi_read(REG_COUNTER_ADDR, status);
    ready = status[31];
    singles = 'x;
    if (!ready) begin
      $display("probe: read %0d of sector 0 crystal %0d: no data ready after %0d polls, COUNTER_ADDR %h",
               index, CRYSTAL, POLLS, status);
      return;
    end
    spi_read(REG_COUNTER_LO, low);
    spi_read(REG_COUNTER_HI, high);
    singles = half ? high[15:0] : low[15:0];
    $display("probe: read %0d of sector 0 crystal %0d: ready after %0d polls, word %h, %0d singles sent",
             index, CRYSTAL, polls, {high, low}, singles_sent);
    if ((half ? {high[31:16], low} : {high, low[31:16]}) !== '0)
      fail($sformatf("read %0d: counts other than the current singles are %h", index, {high, low}));
  endtask

  logic [31:0] status;
  logic [31:0] frame_status;
  logic [15:0] singles;
  logic [15:0] last_singles;
  bit ready;
  int completed;

  initial begin
    // the asynchronous clears act only on a falling edge of rst_n, and the spi
    // transfer clear on one of rst_n and spi_cs_n together
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #100;
    rst_n = 1'b1;

    // counter clear after reset
    repeat (1100) @(posedge core_clk);
    status = 32'h100;
    for (int i = 0; i < 8 && status[8]; i++) spi_read(REG_STATUS, status);
    if (status[8] !== 1'b0) fail("counter clear still running after reset");

    // traffic for bank 0, which takes one update in every lane slot. Each read starts one
    // core cycle later in the slot than the one before, so that the requests meet every
    // cycle of the bank's update pattern.
    @(slot_start);
    traffic = 1'b1;
    #20000;
    spi_read(REG_FRAME_STATUS, frame_status);
    completed = 0;
    last_singles = 0;
    for (int k = 0; k < READS; k++) begin
      @(slot_start);
      #(10 * (k % 8) + 2000);
      counter_read(k, frame_status[16], ready, singles);
      if (ready) begin
        completed++;
        if (singles < last_singles || longint'(singles) > singles_sent)
          fail($sformatf("read %0d: %0d singles after %0d, with %0d sent", k, singles, last_singles, singles_sent));
        last_singles = singles;
      end
    end

    // exact count once the bank is idle
    traffic = 1'b0;
    #5000;
    spi_read(REG_FRAME_STATUS, status);
    if (status !== frame_status) fail($sformatf("frame status %h at the end, %h at the start of the reads", status, frame_status));
    counter_read(READS, frame_status[16], ready, singles);
    if (!ready) fail("read of the idle bank never completed");
    else if (longint'(singles) != singles_sent)
      fail($sformatf("idle bank reads %0d singles, %0d sent", singles, singles_sent));
    spi_read(REG_LANE_COUNTS0, status);
    if (status !== 32'h0) fail($sformatf("LANE_COUNTS0 %h", status));

    if (completed == READS && errors == 0)
      $display("PROBE PASS: %0d of %0d counter reads of sector 0 completed during traffic, idle read %0d of %0d singles",
               completed, READS, singles, singles_sent);
    else
      $display("PROBE FAIL: %0d of %0d counter reads of sector 0 completed during traffic, %0d other errors",
               completed, READS, errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("PROBE FAIL: time-out");
    $finish;
  end

endmodule
