module lane_rx (
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic [7:0]  lane_data,
  input  logic        lane_frame,

  input  logic [8:0]  rd_ptr_gray,
  output logic [8:0]  wr_ptr_gray,
  output logic [3:0]  overflow_gray,
  output logic [3:0]  frame_error_gray,

  output logic        sram_men,
  output logic        sram_wen,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din
);

  // capture flops at the pads
  logic [7:0] capture_data;
  logic capture_frame;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      capture_frame <= 1'b0;
    end else begin
      capture_frame <= lane_frame;
    end
  end

  always_ff @(posedge clk_link) begin
    capture_data <= lane_data;
  end

  // read pointer from the core side
  logic [8:0] rd_ptr_sync;
  logic [8:0] rd_ptr;

  sync_2ff #(.WIDTH(9)) u_sync_rd_ptr (
    .clk(clk_link),
    .rst_n(rst_link_n),
    .d(rd_ptr_gray),
    .q(rd_ptr_sync)
  );

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      rd_ptr[b] = ^(rd_ptr_sync >> b);
    end
  end

  // word assembly, beats counts bytes of the item so far
  logic [3:0] beats;
  logic [31:0] assembly;
  logic [8:0] wr_ptr;
  logic dropping;
  logic full;
  logic write_upper;
  logic write_lower;
  logic within_item;

  assign within_item = (beats != 4'd0) & (beats != 4'd8);
  assign full = (wr_ptr[8] != rd_ptr[8]) & (wr_ptr[7:0] == rd_ptr[7:0]);
  assign write_upper = (beats == 4'd4) & ~full;
  assign write_lower = (beats == 4'd8) & ~dropping;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      beats <= 4'd0;
      dropping <= 1'b0;
    end else begin
      if (capture_frame) begin
        beats <= 4'd1;
      end else if (within_item) begin
        beats <= beats + 4'd1;
      end else begin
        beats <= 4'd0;
      end
      if (capture_frame) begin
        dropping <= 1'b0;
      end else if (beats == 4'd4 && full) begin
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    assembly <= {assembly[23:0], capture_data};
  end

  // the upper word is written after the fourth beat, the lower after the eighth
  assign sram_men = write_upper | write_lower;
  assign sram_wen = write_upper | write_lower;
  assign sram_addr = {wr_ptr[7:0], write_lower};
  assign sram_din = assembly;

  // a full FIFO at the upper write drops the item when it completes
  logic [3:0] overflow_count;
  logic [3:0] frame_error_count;
  logic overflow_event;
  logic frame_error_event;

  assign overflow_event = (beats == 4'd8) & dropping;
  assign frame_error_event = capture_frame & within_item;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
      overflow_count <= '0;
      overflow_gray <= '0;
      frame_error_count <= '0;
      frame_error_gray <= '0;
    end else begin
      if (write_lower) begin
        wr_ptr <= wr_ptr + 9'd1;
        wr_ptr_gray <= (wr_ptr + 9'd1) ^ ((wr_ptr + 9'd1) >> 1);
      end
      if (overflow_event) begin
        overflow_count <= overflow_count + 4'd1;
        overflow_gray <= (overflow_count + 4'd1) ^ ((overflow_count + 4'd1) >> 1);
      end
      if (frame_error_event) begin
        frame_error_count <= frame_error_count + 4'd1;
        frame_error_gray <= (frame_error_count + 4'd1) ^ ((frame_error_count + 4'd1) >> 1);
      end
    end
  end

endmodule
