module counter_bank_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic dp_reset = 1'b0;
  logic scan_en = 1'b0;
  logic clear_active = 1'b0;
  logic [9:0] clear_addr = '0;
  logic arrival_valid = 1'b0;
  logic [1:0] arrival_sector = '0;
  logic [9:0] arrival_crystal = '0;
  logic arrival_half = 1'b0;
  logic [5:0] arrival_delayed = '0;
  logic entry_valid = 1'b0;
  logic [1:0] entry_sector = '0;
  logic [9:0] entry_crystal = '0;
  logic entry_half = 1'b0;
  logic queue_high;
  logic queue_busy;
  logic [1:0] half_pending;
  logic saturate;
  logic saturate_half;
  logic cnt_rd_req = 1'b0;
  logic [9:0] cnt_rd_addr = '0;
  logic cnt_rd_valid;
  logic [63:0] cnt_rd_data;
  logic pass_req = 1'b0;
  logic [9:0] pass_addr = '0;
  logic pass_half = 1'b1;
  logic pass_ack;
  logic [15:0] pass_singles;
  logic [15:0] pass_delayed;
  logic sram_men;
  logic sram_wen;
  logic [9:0] sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  counter_bank #(.SECTOR(2'd1)) u_bank (.clk_core(clk), .rst_core_n(rst_n), .*);

  // single-port memory with read data after the edge
  logic [63:0] memory [1024];

  always @(posedge clk) begin
    if (sram_men && sram_wen) memory[sram_addr] <= sram_din;
    if (sram_men && !sram_wen) sram_dout <= memory[sram_addr];
    else sram_dout <= {64{1'bx}};
  end

  // reference counts per crystal, half and field
  int unsigned expected [1024][2][2];
  int crystals;
  int errors = 0;
  int saturations = 0;
  bit updating = 1'b0;

  function automatic void add(int crystal, int half, int field, int amount);
    expected[crystal][half][field] = (expected[crystal][half][field] + amount > 65535) ? 65535 : expected[crystal][half][field] + amount;
  endfunction

  // arrival updates stop four cycles after the queue reports high, as the merge does
  logic [3:0] high_history;

  always @(posedge clk) begin
    high_history <= {high_history[2:0], queue_high};
    arrival_valid <= 1'b0;
    entry_valid <= 1'b0;
    if (updating && !high_history[3] && $urandom_range(0, 99) < 30) begin
      arrival_valid <= 1'b1;
      arrival_sector <= ($urandom_range(0, 3) == 0) ? 2'd2 : 2'd1;
      arrival_crystal <= 10'($urandom_range(0, crystals - 1));
      arrival_delayed <= ($urandom_range(0, 3) == 0) ? 6'($urandom_range(0, 24)) : 6'd0;
    end
    if (updating && !queue_busy && $urandom_range(0, 99) < 20) begin
      entry_valid <= 1'b1;
      entry_sector <= 2'd1;
      entry_crystal <= 10'($urandom_range(0, crystals - 1));
    end
  end

  always @(posedge clk) begin
    if (arrival_valid && arrival_sector == 2'd1) begin
      add(arrival_crystal, arrival_half, 0, 1);
      add(arrival_crystal, arrival_half, 1, arrival_delayed);
    end
    if (entry_valid && entry_sector == 2'd1) add(entry_crystal, entry_half, 1, 1);
    if (saturate) saturations++;
  end

  // pass over half 1 while the updates go to half 0
  int pass_next = 0;

  always @(posedge clk) begin
    if (pass_ack) begin
      if (pass_singles != 16'(expected[pass_addr][1][0]) || pass_delayed != 16'(expected[pass_addr][1][1])) begin
        errors++;
        if (errors < 10) $display("pass of crystal %0d gave %0d %0d", pass_addr, pass_singles, pass_delayed);
      end
      expected[pass_addr][1] = '{0, 0};
      pass_req <= 1'b0;
    end else if (updating && !pass_req && pass_next < 1024 && $urandom_range(0, 3) == 0) begin
      pass_req <= 1'b1;
      pass_addr <= 10'(pass_next);
      pass_next <= pass_next + 1;
    end
  end

  task automatic register_read(input int crystal, output logic [63:0] value);
    @(negedge clk);
    cnt_rd_addr = 10'(crystal);
    cnt_rd_req = 1'b1;
    @(negedge clk);
    cnt_rd_req = 1'b0;
    while (!cnt_rd_valid) @(negedge clk);
    value = cnt_rd_data;
  endtask

  initial begin
    int seed;
    logic [63:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    crystals = $test$plusargs("few") ? 6 : 64;
    for (int c = 0; c < 1024; c++) memory[c] = {64{1'b1}};
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // clear, with a register read waiting behind it
    clear_active = 1'b1;
    for (int c = 0; c < 1024; c++) begin
      clear_addr = 10'(c);
      cnt_rd_req = (c == 3);
      cnt_rd_addr = 10'd5;
      @(negedge clk);
    end
    clear_active = 1'b0;
    while (!cnt_rd_valid) @(negedge clk);
    if (cnt_rd_data !== 64'd0) begin
      errors++;
      $display("register read after the clear gave %h", cnt_rd_data);
    end

    // half 1 preloaded, the first crystals close to saturation in half 0
    for (int c = 0; c < 1024; c++) begin
      expected[c][1] = '{$urandom_range(0, 500), $urandom_range(0, 500)};
      expected[c][0] = (c < 4) ? '{65534, 65500} : '{0, 0};
      memory[c] = {16'(expected[c][1][1]), 16'(expected[c][1][0]), 16'(expected[c][0][1]), 16'(expected[c][0][0])};
    end

    updating = 1'b1;
    repeat (20000) begin
      @(negedge clk);
      if ($urandom_range(0, 999) == 0) register_read($urandom_range(0, crystals - 1), value);
    end
    while (pass_next < 1024) @(negedge clk);
    updating = 1'b0;
    while (pass_req || half_pending != 2'b00) @(negedge clk);
    repeat (10) @(negedge clk);

    for (int c = 0; c < 1024; c++) begin
      logic [63:0] wanted;
      wanted = {16'(expected[c][1][1]), 16'(expected[c][1][0]), 16'(expected[c][0][1]), 16'(expected[c][0][0])};
      if (memory[c] !== wanted) begin
        errors++;
        if (errors < 20) $display("word %0d is %h, expected %h", c, memory[c], wanted);
      end
    end
    register_read(2, value);
    if (value !== memory[2]) begin
      errors++;
      $display("register read gave %h", value);
    end
    if (saturations == 0) begin
      errors++;
      $display("no saturation reported");
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
