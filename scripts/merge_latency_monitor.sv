module merge_latency_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        select_valid,
  input logic [1:0]  select_sector,
  input logic [9:0]  select_crystal,
  input logic [39:0] select_ts,
  input logic        pair_valid,
  input logic [63:0] pair_record
);

  // arrivals by sector, crystal and timestamp bits 39:18, as a record names them
  longint selected_at [logic [33:0]];
  longint writes_at [logic [33:0]];
  longint cycle = 0;
  longint writes = 0;
  int measured = 0;
  int contended = 0;
  int worst = -1;

  always @(posedge clk_core) begin
    logic [33:0] key;
    cycle++;
    if (rst_core_n === 1'b1 && pair_valid === 1'b1) begin
      key = {pair_record[61:50], pair_record[21:0]};
      if (selected_at.exists(key)) begin
        if (writes_at[key] == writes) begin
          measured++;
          if (cycle - selected_at[key] > worst) worst = int'(cycle - selected_at[key]);
        end else begin
          contended++;
        end
        selected_at.delete(key);
        writes_at.delete(key);
      end
      writes++;
    end
    if (rst_core_n === 1'b1 && select_valid === 1'b1) begin
      key = {select_sector, select_crystal, select_ts[39:18]};
      selected_at[key] = cycle;
      writes_at[key] = writes;
    end
  end

  final begin
    $display("FIGURE merge_to_out_queue_arrivals %0d", measured);
    $display("FIGURE merge_to_out_queue_contended %0d", contended);
    if (measured > 0) $display("FIGURE merge_to_out_queue_cycles %0d", worst);
  end

endmodule

bind ascolite merge_latency_monitor u_merge_latency_monitor (
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .select_valid(select_valid),
  .select_sector(select_single.sector),
  .select_crystal(select_single.crystal),
  .select_ts(select_single.ts),
  .pair_valid(pair_valid),
  .pair_record(pair_record)
);
