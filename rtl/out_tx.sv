module out_tx
  import ascolite_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dp_reset,
  input  logic        test_mode,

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

  always_ff @(posedge clk_core) begin
    if (record_take) begin
      remaining <= record_data[47:0];
    end else if (out_valid) begin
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
