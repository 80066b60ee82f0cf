package virus_sram_counts;

  bit counting = 1'b0;
  longint fifo_writes [4] = '{0, 0, 0, 0};
  longint fifo_reads [4] = '{0, 0, 0, 0};
  longint bank_accesses [4] = '{0, 0, 0, 0};
  bit fifo_found [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit bank_found [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int unplaced = 0;

  // the number follows the word in the instance path (u_lane2 in RTL, u_u_lane2 in a netlist)
  function automatic int path_index(input string path, input string word);
    int at;
    for (int i = path.len() - word.len() - 1; i >= 0; i--) begin
      if (path.substr(i, i + word.len() - 1) != word) continue;
      at = i + word.len();
      if (path[at] >= "0" && path[at] <= "3") return int'(path[at] - "0");
    end
    return -1;
  endfunction

endpackage

module virus_fifo_probe (
  input wire write_clock,
  input wire write_enable,
  input wire write_select,
  input wire read_clock,
  input wire read_enable,
  input wire read_select
);

  int lane = -1;

  initial begin
    lane = virus_sram_counts::path_index($sformatf("%m"), "lane");
    if (lane < 0) virus_sram_counts::unplaced++;
    else virus_sram_counts::fifo_found[lane] = 1'b1;
  end

  always @(posedge write_clock)
    if (virus_sram_counts::counting && lane >= 0 && write_enable === 1'b1 && write_select === 1'b1)
      virus_sram_counts::fifo_writes[lane]++;

  always @(posedge read_clock)
    if (virus_sram_counts::counting && lane >= 0 && read_enable === 1'b1 && read_select === 1'b1)
      virus_sram_counts::fifo_reads[lane]++;

endmodule

module virus_bank_probe (
  input wire clock,
  input wire enable
);

  int bank = -1;

  initial begin
    bank = virus_sram_counts::path_index($sformatf("%m"), "bank");
    if (bank < 0) virus_sram_counts::unplaced++;
    else virus_sram_counts::bank_found[bank] = 1'b1;
  end

  always @(posedge clock)
    if (virus_sram_counts::counting && bank >= 0 && enable === 1'b1)
      virus_sram_counts::bank_accesses[bank]++;

endmodule

// highest functional rates in accesses per core cycle: a lane FIFO writes both words of an item and
// reads them back, one item per eight link cycles of a full lane (0.25 each side), and a counter bank
// is single-port (1). floors: FIFO writes 99%, since the window's edges cut less than one item. FIFO
// reads 90%, since the merge takes up to 100 M singles/s against 50 M offered and reads trail the
// writes only by the FIFO's change of fill. banks 0.6, since the updates of the virus load (12.5 M
// singles/s per sector and 0.78 delayed entries per single at a 15.6 ns width, a read and a write
// each) give at most 0.45, so the floor needs the pass's reads and clears as well.
module virus_sram_report (
  input wire core_clk,
  input wire window
);

  localparam real FIFO_RATE = 0.25;
  localparam real BANK_RATE = 1.0;
  localparam real FIFO_WRITE_FLOOR = 0.99 * FIFO_RATE;
  localparam real FIFO_READ_FLOOR = 0.90 * FIFO_RATE;
  localparam real BANK_FLOOR = 0.6;

  longint cycles = 0;
  int windows = 0;
  int failures = 0;

  task automatic shortfall(input string text);
    $display("SRAM ACTIVITY FAIL: %s", text);
    failures++;
  endtask

  task automatic report();
    real rate;
    if (virus_sram_counts::unplaced != 0)
      shortfall($sformatf("%0d SRAM probes found no lane or bank number in their path", virus_sram_counts::unplaced));
    for (int n = 0; n < 4; n++) begin
      if (!virus_sram_counts::fifo_found[n]) shortfall($sformatf("no probe at the lane %0d FIFO SRAM", n));
      if (!virus_sram_counts::bank_found[n]) shortfall($sformatf("no probe at the bank %0d SRAM", n));
    end
    if (cycles == 0) begin
      shortfall("no core cycle in the virus window");
      return;
    end
    for (int n = 0; n < 4; n++) begin
      rate = real'(virus_sram_counts::fifo_writes[n]) / cycles;
      $display("FIGURE virus_fifo%0d_write_per_cycle %.3f", n, rate);
      if (rate < FIFO_WRITE_FLOOR)
        shortfall($sformatf("lane %0d FIFO wrote %.3f per cycle, floor %.4f of %.2f", n, rate, FIFO_WRITE_FLOOR, FIFO_RATE));
      rate = real'(virus_sram_counts::fifo_reads[n]) / cycles;
      $display("FIGURE virus_fifo%0d_read_per_cycle %.3f", n, rate);
      if (rate < FIFO_READ_FLOOR)
        shortfall($sformatf("lane %0d FIFO read %.3f per cycle, floor %.4f of %.2f", n, rate, FIFO_READ_FLOOR, FIFO_RATE));
      rate = real'(virus_sram_counts::bank_accesses[n]) / cycles;
      $display("FIGURE virus_bank%0d_access_per_cycle %.3f", n, rate);
      if (rate < BANK_FLOOR)
        shortfall($sformatf("bank %0d SRAM took %.3f accesses per cycle, floor %.2f of %.2f", n, rate, BANK_FLOOR, BANK_RATE));
    end
  endtask

  always @(window) virus_sram_counts::counting = window;

  always @(posedge core_clk)
    if (window) cycles++;

  always @(negedge window) begin
    windows++;
    report();
    if (failures != 0) $error("SRAM ACTIVITY FAIL: %0d figures short or missing", failures);
  end

  final begin
    if (windows == 0) begin
      $display("SRAM ACTIVITY FAIL: the virus window never closed");
      $error("SRAM ACTIVITY FAIL: no virus window");
    end
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist virus_fifo_probe u_virus_fifo_probe (
  .write_clock(A_CLK),
  .write_enable(A_MEN),
  .write_select(A_WEN),
  .read_clock(B_CLK),
  .read_enable(B_MEN),
  .read_select(B_REN)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist virus_bank_probe u_virus_bank_probe (
  .clock(A_CLK),
  .enable(A_MEN)
);

bind tb_ascolite virus_sram_report u_virus_sram_report (
  .core_clk(core_clk),
  .window(virus_window)
);
