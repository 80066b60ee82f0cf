module frame_timer
  import ascolite_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            dp_reset,
  input  logic            scan_en,

  input  logic            item_valid,
  input  logic [39:0]     item_ts,
  input  logic [20:0]     frame_len_us,

  input  logic            pass_busy,
  input  logic [1:0]      pair_half_pending,
  input  logic [3:0][1:0] bank_half_pending,

  input  logic [3:0]      watchdog_fire,
  input  logic            pair_drop,
  input  logic [3:0]      saturate,
  input  logic [3:0]      saturate_half,
  input  logic [3:0]      flag_overflow,
  input  logic [3:0]      flag_late,

  output logic            frame_parity,
  output logic [15:0]     frame_index,
  output logic            frame_boundary,

  output logic            frame_closed,
  output logic [15:0]     closed_index,
  output logic [5:0]      closed_flags,
  output logic [39:0]     closed_start_ts
);

  // frame length in timestamp units, 64,000 per microsecond
  logic [39:0] length_lsb;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      length_lsb <= '0;
    end else begin
      length_lsb <= ({19'd0, frame_len_us} << 16) - ({19'd0, frame_len_us} << 10) - ({19'd0, frame_len_us} << 9);
    end
  end

  // frame flags of the running frame and of the frame being closed
  logic [5:0] events_running;
  logic [5:0] events_closing;

  always_comb begin
    events_running = '0;
    events_closing = '0;
    events_running[FLAG_WATCHDOG] = |watchdog_fire;
    events_running[FLAG_PAIR_DROP] = pair_drop;
    events_running[FLAG_OVERFLOW] = |flag_overflow;
    events_running[FLAG_LATE] = |flag_late;
    for (int b = 0; b < 4; b++) begin
      if (saturate[b]) begin
        if (saturate_half[b] == frame_parity) begin
          events_running[FLAG_SATURATE] = 1'b1;
        end else begin
          events_closing[FLAG_SATURATE] = 1'b1;
        end
      end
    end
  end

  // boundaries on merged timestamps
  logic started;
  logic [39:0] boundary;
  logic [39:0] frame_length;
  logic [39:0] start_ts;
  logic [5:0] flags;
  logic closing;
  logic [2:0] settle;
  logic [15:0] closing_index;
  logic [5:0] closing_flags;
  logic [39:0] closing_start_ts;
  logic reached;
  logic skip;
  logic signed [39:0] boundary_distance;

  assign boundary_distance = item_ts - boundary;
  assign reached = started & item_valid & (boundary_distance >= 0);
  assign skip = pass_busy | closing | frame_closed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      frame_parity <= 1'b0;
      frame_index <= '0;
      frame_boundary <= 1'b0;
      flags <= '0;
      closing <= 1'b0;
      settle <= '0;
      frame_closed <= 1'b0;
    end else if (dp_reset) begin
      started <= 1'b0;
      frame_parity <= 1'b0;
      frame_index <= '0;
      frame_boundary <= 1'b0;
      flags <= '0;
      closing <= 1'b0;
      settle <= '0;
      frame_closed <= 1'b0;
    end else begin
      frame_boundary <= 1'b0;
      frame_closed <= 1'b0;
      flags <= flags | events_running;
      if (item_valid && !started) begin
        started <= 1'b1;
      end
      if (reached) begin
        if (skip) begin
          flags[FLAG_OVERRUN] <= 1'b1;
        end else begin
          frame_parity <= ~frame_parity;
          frame_index <= frame_index + 16'd1;
          frame_boundary <= 1'b1;
          flags <= '0;
          closing <= 1'b1;
          settle <= 3'd4;
        end
      end
      if (closing) begin
        if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end else if (!pair_half_pending[~frame_parity] && !bank_half_pending[0][~frame_parity]
                     && !bank_half_pending[1][~frame_parity] && !bank_half_pending[2][~frame_parity]
                     && !bank_half_pending[3][~frame_parity]) begin
          closing <= 1'b0;
          frame_closed <= 1'b1;
        end
      end
    end
  end

  logic clk_boundary;

  clock_gate u_boundary_gate (
    .clk(clk_core),
    .enable((item_valid & ~started) | reached),
    .test_enable(scan_en),
    .gated_clk(clk_boundary)
  );

  always_ff @(posedge clk_boundary) begin
    if (item_valid && !started) begin
      start_ts <= item_ts;
      boundary <= item_ts + length_lsb;
      frame_length <= length_lsb;
    end else if (reached) begin
      if (skip) begin
        boundary <= boundary + frame_length;
      end else begin
        start_ts <= boundary;
        boundary <= boundary + length_lsb;
        frame_length <= length_lsb;
      end
    end
  end

  // the ended frame collects flags of its own half until it is closed
  logic clk_closing;

  clock_gate u_closing_gate (
    .clk(clk_core),
    .enable((reached & ~skip) | closing),
    .test_enable(scan_en),
    .gated_clk(clk_closing)
  );

  always_ff @(posedge clk_closing) begin
    if (reached && !skip) begin
      closing_index <= frame_index;
      closing_flags <= flags | events_running;
      closing_start_ts <= start_ts;
    end else if (closing) begin
      closing_flags <= closing_flags | events_closing;
    end
  end

  // the closed frame stays in these registers, because no boundary is taken while the pass runs
  assign closed_index = closing_index;
  assign closed_flags = closing_flags;
  assign closed_start_ts = closing_start_ts;

endmodule
