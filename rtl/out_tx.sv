module out_tx
  import ascolite_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_reset,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        record_valid,
  input  record_t     record_data,
  output logic        record_take,

  output logic [15:0] out_data,
  output logic        out_valid
);

  logic [15:0] beat_data;
  logic [47:0] remaining;
  logic [1:0]  beat;

  // a record in progress is completed across a datapath reset
  assign record_take = record_valid && !dp_reset && (!out_valid || beat == 2'd3);

  // the beat registers stay on the free clock, as the bus timing is
  // given against out_clk, which leaves from the same tree
  logic clk_remaining;

  clock_gate u_remaining_gate (
    .clk(clk_core),
    .enable(record_take | out_valid),
    .test_enable(scan_en),
    .gated_clk(clk_remaining)
  );

  always_ff @(posedge clk_remaining) begin
    if (record_take) begin
      remaining <= record_data[47:0];
    end else begin
      remaining <= {remaining[31:0], 16'd0};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_data <= 16'd0;
      out_valid <= 1'b0;
      beat <= 2'd0;
    end else if (record_take) begin
      beat_data <= record_data[63:48];
      out_valid <= 1'b1;
      beat <= 2'd0;
    end else if (out_valid && beat != 2'd3) begin
      beat_data <= remaining[47:32];
      beat <= beat + 2'd1;
    end else begin
      beat_data <= 16'd0;
      out_valid <= 1'b0;
      beat <= 2'd0;
    end
  end

  // scan-out muxes on bits 7:0; scan insertion connects the chain ends
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .functional(beat_data[bit_index]),
      .scan(1'b0),
      .test_mode(test_mode),
      .out(out_data[bit_index])
    );
  end

  assign out_data[15:8] = beat_data[15:8];

endmodule
