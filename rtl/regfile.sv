module regfile (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic              request_write,
  input  logic [6:0]        request_address,
  input  logic [25:0]       request_data,
  output logic [31:0]       read_value,

  output logic [3:0]        lane_reset_request,
  output logic              dp_reset_request,
  output logic [3:0]        lane_enable,
  output logic [11:0]       coinc_width,
  output logic [13:0]       delay_offset,
  output logic [9:0]        energy_low,
  output logic [9:0]        energy_high,
  output logic [9:0]        pair_mask,
  output logic [20:0]       frame_len_us,
  output logic              pmon_en,
  output logic [2:0]        pmon_sel,
  output logic              bist_start,

  input  logic [3:0]        watchdog_fire,
  input  logic              dp_reset,
  input  logic              merge_hold,
  input  logic              clear_active,
  input  logic              pass_busy,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [2:0]        bist_fail_memory,
  input  logic [9:0]        bist_fail_address,
  input  logic [15:0]       frame_index,
  input  logic              frame_parity,
  input  logic [3:0][11:0]  overflow_count,
  input  logic [3:0][11:0]  late_count,
  input  logic [3:0][7:0]   frame_error_count,
  input  logic [3:0][24:0]  sector_singles,
  input  logic [31:0]       delayed_total,
  input  logic              pair_drop,

  output logic [3:0]        cnt_rd_req,
  output logic [9:0]        cnt_rd_addr,
  input  logic [3:0]        cnt_rd_valid,
  input  logic [3:0][63:0]  cnt_rd_data
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_RESET = 7'h01;
  localparam logic [6:0] ADDR_LANE_ENABLE = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_COINC_WIDTH = 7'h04;
  localparam logic [6:0] ADDR_DELAY_OFFSET = 7'h05;
  localparam logic [6:0] ADDR_ENERGY_WINDOW = 7'h06;
  localparam logic [6:0] ADDR_PAIR_MASK = 7'h07;
  localparam logic [6:0] ADDR_FRAME_LEN = 7'h08;
  localparam logic [6:0] ADDR_FRAME_STATUS = 7'h09;
  localparam logic [6:0] ADDR_LANE_COUNTS0 = 7'h0A;
  localparam logic [6:0] ADDR_LANE_COUNTS1 = 7'h0B;
  localparam logic [6:0] ADDR_LANE_COUNTS2 = 7'h0C;
  localparam logic [6:0] ADDR_LANE_COUNTS3 = 7'h0D;
  localparam logic [6:0] ADDR_PAIR_DROPS = 7'h0E;
  localparam logic [6:0] ADDR_COUNTER_ADDR = 7'h10;
  localparam logic [6:0] ADDR_COUNTER_LO = 7'h11;
  localparam logic [6:0] ADDR_COUNTER_HI = 7'h12;
  localparam logic [6:0] ADDR_SECTOR_SINGLES0 = 7'h14;
  localparam logic [6:0] ADDR_SECTOR_SINGLES1 = 7'h15;
  localparam logic [6:0] ADDR_SECTOR_SINGLES2 = 7'h16;
  localparam logic [6:0] ADDR_SECTOR_SINGLES3 = 7'h17;
  localparam logic [6:0] ADDR_DELAYED_TOTAL = 7'h18;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h20;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h21;
  localparam logic [6:0] ADDR_PMON_CTRL = 7'h22;

  localparam logic [13:0] DELAY_OFFSET_MAX = 14'd12800;
  localparam logic [20:0] FRAME_LEN_MAX = 21'd2000000;

  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_PENDING,
    COUNTER_WAITING
  } counter_state_t;

  logic              write;
  logic [3:0]        watchdog_status;
  logic [31:0]       pair_drops;
  logic [11:0]       counter_address;
  logic              counter_ready;
  logic [63:0]       counter_word;
  counter_state_t    counter_state;
  logic [13:0]       delay_offset_written;
  logic [20:0]       frame_len_written;

  assign write = request && request_write;

  // field clipping
  assign delay_offset_written = (request_data[13:0] > DELAY_OFFSET_MAX) ? DELAY_OFFSET_MAX : request_data[13:0];
  assign frame_len_written = (request_data[20:0] == 21'd0) ? 21'd1
                           : (request_data[20:0] > FRAME_LEN_MAX) ? FRAME_LEN_MAX : request_data[20:0];

  // control registers, clocked by a write
  // A gate in front of registers with an asynchronous reset also opens
  // during the reset, so that simulation from a random start, where the
  // reset may have no edge, clocks the reset values in.
  logic clk_control;

  clock_gate u_control_gate (
    .clk(clk_core),
    .enable(write | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_reset_request <= 4'd0;
      dp_reset_request <= 1'b0;
      coinc_width <= 12'h140;
      delay_offset <= 14'h1900;
      energy_low <= 10'h000;
      energy_high <= 10'h3FF;
      pair_mask <= 10'h16E;
      frame_len_us <= 21'd1000;
      pmon_en <= 1'b0;
      pmon_sel <= 3'd0;
    end else begin
      case (request_address)
        ADDR_RESET: begin
          lane_reset_request <= request_data[3:0];
          dp_reset_request <= request_data[8];
        end
        ADDR_COINC_WIDTH: coinc_width <= request_data[11:0];
        ADDR_DELAY_OFFSET: delay_offset <= delay_offset_written;
        ADDR_ENERGY_WINDOW: begin
          energy_low <= request_data[9:0];
          energy_high <= request_data[25:16];
        end
        ADDR_PAIR_MASK: pair_mask <= request_data[9:0];
        ADDR_FRAME_LEN: frame_len_us <= frame_len_written;
        ADDR_PMON_CTRL: begin
          pmon_en <= request_data[0];
          pmon_sel <= request_data[3:1];
        end
        default: ;
      endcase
    end
  end

  // lane enable and watchdog status; the watchdog wins over a write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_enable <= 4'hF;
      watchdog_status <= 4'd0;
    end else begin
      if (write && request_address == ADDR_LANE_ENABLE) begin
        lane_enable <= request_data[3:0] & ~watchdog_fire;
      end else begin
        lane_enable <= lane_enable & ~watchdog_fire;
      end
      if (write && request_address == ADDR_STATUS) begin
        watchdog_status <= (watchdog_status & ~request_data[3:0]) | watchdog_fire;
      end else begin
        watchdog_status <= watchdog_status | watchdog_fire;
      end
    end
  end

  assign bist_start = write && request_address == ADDR_BIST_CTRL && request_data[0];

  // pair drop count
  logic clk_drops;

  clock_gate u_drops_gate (
    .clk(clk_core),
    .enable(dp_reset | pair_drop | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(clk_drops)
  );

  always_ff @(posedge clk_drops or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_drops <= 32'd0;
    end else if (dp_reset) begin
      pair_drops <= 32'd0;
    end else if (pair_drop && pair_drops != 32'hFFFF_FFFF) begin
      pair_drops <= pair_drops + 32'd1;
    end
  end

  // counter indirect read, issued once the banks are out of reset and clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter_address <= 12'd0;
      counter_state <= COUNTER_IDLE;
      counter_ready <= 1'b0;
    end else if (write && request_address == ADDR_COUNTER_ADDR) begin
      counter_address <= request_data[11:0];
      counter_state <= COUNTER_PENDING;
      counter_ready <= 1'b0;
    end else begin
      case (counter_state)
        COUNTER_PENDING: begin
          if (!merge_hold) begin
            counter_state <= COUNTER_WAITING;
          end
        end
        COUNTER_WAITING: begin
          if (merge_hold) begin
            counter_state <= COUNTER_PENDING;
          end else if (cnt_rd_valid[counter_address[11:10]]) begin
            counter_state <= COUNTER_IDLE;
            counter_ready <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // counter word, loaded with the read data that ends a read
  logic counter_load;
  logic clk_counter;

  assign counter_load = ~(write && request_address == ADDR_COUNTER_ADDR) & (counter_state == COUNTER_WAITING)
                      & ~merge_hold & cnt_rd_valid[counter_address[11:10]];

  clock_gate u_counter_gate (
    .clk(clk_core),
    .enable(counter_load | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(clk_counter)
  );

  always_ff @(posedge clk_counter or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter_word <= 64'd0;
    end else begin
      counter_word <= cnt_rd_data[counter_address[11:10]];
    end
  end

  always_comb begin
    cnt_rd_req = 4'd0;
    if (counter_state == COUNTER_PENDING && !merge_hold) begin
      cnt_rd_req[counter_address[11:10]] = 1'b1;
    end
  end

  assign cnt_rd_addr = counter_address[9:0];

  // read mux
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDR_ID: read_value = 32'h4C43_0001;
      ADDR_RESET: read_value = {23'd0, dp_reset_request, 4'd0, lane_reset_request};
      ADDR_LANE_ENABLE: read_value = {28'd0, lane_enable};
      ADDR_STATUS: read_value = {21'd0, bist_running, pass_busy, clear_active, 4'd0, watchdog_status};
      ADDR_COINC_WIDTH: read_value = {20'd0, coinc_width};
      ADDR_DELAY_OFFSET: read_value = {18'd0, delay_offset};
      ADDR_ENERGY_WINDOW: read_value = {6'd0, energy_high, 6'd0, energy_low};
      ADDR_PAIR_MASK: read_value = {22'd0, pair_mask};
      ADDR_FRAME_LEN: read_value = {11'd0, frame_len_us};
      ADDR_FRAME_STATUS: read_value = {15'd0, frame_parity, frame_index};
      ADDR_LANE_COUNTS0: read_value = {frame_error_count[0], late_count[0], overflow_count[0]};
      ADDR_LANE_COUNTS1: read_value = {frame_error_count[1], late_count[1], overflow_count[1]};
      ADDR_LANE_COUNTS2: read_value = {frame_error_count[2], late_count[2], overflow_count[2]};
      ADDR_LANE_COUNTS3: read_value = {frame_error_count[3], late_count[3], overflow_count[3]};
      ADDR_PAIR_DROPS: read_value = pair_drops;
      ADDR_COUNTER_ADDR: read_value = {counter_ready, 19'd0, counter_address};
      ADDR_COUNTER_LO: read_value = counter_word[31:0];
      ADDR_COUNTER_HI: read_value = counter_word[63:32];
      ADDR_SECTOR_SINGLES0: read_value = {7'd0, sector_singles[0]};
      ADDR_SECTOR_SINGLES1: read_value = {7'd0, sector_singles[1]};
      ADDR_SECTOR_SINGLES2: read_value = {7'd0, sector_singles[2]};
      ADDR_SECTOR_SINGLES3: read_value = {7'd0, sector_singles[3]};
      ADDR_DELAYED_TOTAL: read_value = delayed_total;
      ADDR_BIST_STATUS: read_value = {6'd0, bist_fail_address, 9'd0, bist_fail_memory, 1'b0, bist_fail, bist_done, bist_running};
      ADDR_PMON_CTRL: read_value = {28'd0, pmon_sel, pmon_en};
      default: read_value = 32'd0;
    endcase
  end

endmodule
