module sector_totals (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             dp_reset,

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

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      singles <= '0;
      total <= '0;
    end else if (dp_reset) begin
      singles <= '0;
      total <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (frame_boundary && frame_parity == 1'(h)) begin
          singles[h] <= '0;
          total[h] <= '0;
        end else begin
          for (int s = 0; s < 4; s++) begin
            if (arrival_valid && arrival_half == 1'(h) && arrival_sector == 2'(s) && !(&singles[h][s])) begin
              singles[h][s] <= singles[h][s] + 25'd1;
            end
          end
          if (entry_valid && entry_half == 1'(h) && !(&total[h])) begin
            total[h] <= total[h] + 32'd1;
          end
        end
      end
    end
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
