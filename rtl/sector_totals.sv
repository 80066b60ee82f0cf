module sector_totals (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             dp_reset,
  input  logic             scan_en,

  input  logic             arrival_valid,
  input  logic [1:0]       arrival_sector,
  input  logic             arrival_half,
  input  logic             entry_valid,
  input  logic             entry_half,

  input  logic             frame_parity,
  input  logic             frame_boundary,

  output logic [3:0][24:0] tot_singles,
  output logic [31:0]      delayed_total
);

  // totals per half, the idle half holds the last ended frame
  logic [1:0][3:0][24:0] singles;
  logic [1:0][31:0] total;

  // each counter behind its own clock gate, opened to count, to clear or
  // during the reset, which simulation from a random start may show with no edge
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic clear;

    assign clear = dp_reset | (frame_boundary & (frame_parity == 1'(h)));

    for (genvar sector = 0; sector < 4; sector++) begin : g_sector
      logic count;
      logic clk_count;
      logic [24:0] singles_q;

      assign count = arrival_valid & (arrival_half == 1'(h)) & (arrival_sector == 2'(sector));

      clock_gate u_clock_gate (
        .clk(clk_core),
        .enable(clear | count | ~rst_core_n),
        .test_enable(scan_en),
        .gated_clk(clk_count)
      );

      always_ff @(posedge clk_count or negedge rst_core_n) begin
        if (!rst_core_n) begin
          singles_q <= '0;
        end else if (clear) begin
          singles_q <= '0;
        end else if (!(&singles_q)) begin
          singles_q <= singles_q + 25'd1;
        end
      end

      assign singles[h][sector] = singles_q;
    end

    logic count_delayed;
    logic clk_total;
    logic [31:0] total_q;

    assign count_delayed = entry_valid & (entry_half == 1'(h));

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(clear | count_delayed | ~rst_core_n),
      .test_enable(scan_en),
      .gated_clk(clk_total)
    );

    always_ff @(posedge clk_total or negedge rst_core_n) begin
      if (!rst_core_n) begin
        total_q <= '0;
      end else if (clear) begin
        total_q <= '0;
      end else if (!(&total_q)) begin
        total_q <= total_q + 32'd1;
      end
    end

    assign total[h] = total_q;
  end

  assign tot_singles = singles[~frame_parity];
  assign delayed_total = total[~frame_parity];

  // no update of a half may arrive in the cycle that clears it
  always_ff @(posedge clk_core) begin
    if (rst_core_n && frame_boundary && !dp_reset) begin
      assert (((arrival_valid && arrival_half == frame_parity) || (entry_valid && entry_half == frame_parity)) !== 1'b1)
        else $error("sector total update lost in a frame boundary");
    end
  end

endmodule
