`timescale 1ns/1ps

module load_probe;

  tb_ascolite bench ();

  integer out;
  string path;
  initial begin
    if (!$value$plusargs("probe_out=%s", path)) path = "probe.txt";
    out = $fopen(path, "w");
  end

  longint markers [4] = '{0, 0, 0, 0};

  // a beat is taken at the link edge that captures it
  always @(posedge bench.link_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (bench.lane_frame[l] === 1'b1 && bench.lane_data[l][7] === 1'b0) $fdisplay(out, "S %0.3f %0d", $realtime, l);
      if (bench.lane_frame[l] === 1'b1 && bench.lane_data[l][7] === 1'b1) markers[l]++;
    end
  end

  longint items = 0;
  longint busy = 0;
  longint disabled = 0;
  logic [39:0] last_ts = '0;
  bit held = 1'b1;
  bit held_now;

  always @(posedge bench.core_clk) begin
    held_now = bench.rst_n !== 1'b1 || bench.dut.rst_core_n !== 1'b1 || bench.dut.dp_reset !== 1'b0
      || bench.dut.clear_active !== 1'b0 || bench.dut.merge_hold !== 1'b0
      || bench.dut.lane_reset_core !== 4'h0 || bench.dut.bist_hold !== 1'b0;
    if (held_now != held) $fdisplay(out, "H %0.3f %0d", $realtime, held_now);
    held = held_now;
    if (bench.dut.item_valid === 1'b1) begin
      items++;
      last_ts = bench.dut.item_ts;
    end
    if (bench.dut.pass_busy === 1'b1) busy++;
    if (bench.dut.lane_enable !== 4'hF) disabled++;
    if (bench.dut.frame_boundary === 1'b1) $fdisplay(out, "B %0.3f", $realtime);
  end

  initial begin
    forever begin
      #1000;
      $fdisplay(out, "U %0.0f %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, markers[0], markers[1], markers[2], markers[3],
                items, busy, disabled, last_ts);
    end
  end

  final $fclose(out);

endmodule
