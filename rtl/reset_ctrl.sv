module reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_link,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [3:0] lane_reset_request,
  input  logic       dp_reset_request,
  input  logic       bist_hold,

  output logic       rst_core_n,
  output logic       rst_spi_n,
  output logic       dp_reset,
  output logic       clear_active,
  output logic [9:0] clear_addr,
  output logic [3:0] lane_reset_core,
  output logic [3:0] lane_reset_link_n,
  output logic       merge_hold
);

  logic       datapath_request;
  logic [3:0] lane_request;
  logic       clear_next;
  logic [3:0] lane_hold;
  logic [3:0] lane_link_raw_n;

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  // the spi domain has no free-running clock, so it takes rst_n as it is
  assign rst_spi_n = rst_n;

  // register and bist requests are masked in test mode
  assign datapath_request = (dp_reset_request | bist_hold) & ~test_mode;
  assign lane_request = lane_reset_request & {4{~test_mode}};

  // datapath reset, then the counter clear
  always_comb begin
    clear_next = 1'b0;
    if (datapath_request) begin
      clear_next = 1'b0;
    end else if (dp_reset) begin
      clear_next = 1'b1;
    end else if (clear_active) begin
      clear_next = clear_addr != 10'd1023;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_reset <= 1'b0;
      clear_active <= 1'b1;
      clear_addr <= 10'd0;
    end else begin
      dp_reset <= datapath_request;
      clear_active <= clear_next;
      if (clear_active && !datapath_request) begin
        clear_addr <= clear_addr + 10'd1;
      end else begin
        clear_addr <= 10'd0;
      end
    end
  end

  assign merge_hold = dp_reset | clear_active;

  // lane resets, one flop each so that the link reset cannot glitch
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_hold <= 4'hF;
    end else begin
      lane_hold <= lane_request | {4{datapath_request | clear_next}};
    end
  end

  assign lane_reset_core = lane_hold;
  assign lane_link_raw_n = {4{rst_n}} & ({4{test_mode}} | ~lane_hold);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_link_reset_sync (
      .clk(clk_link),
      .rst_n(lane_link_raw_n[lane]),
      .test_mode(test_mode),
      .rst_sync_n(lane_reset_link_n[lane])
    );
  end

endmodule
