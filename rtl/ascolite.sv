module ascolite
  import ascolite_pkg::*;
(
  input  wire [7:0]  lane0_data,
  input  wire        lane0_frame,
  input  wire [7:0]  lane1_data,
  input  wire        lane1_frame,
  input  wire        link_clk,
  input  wire [7:0]  lane2_data,
  input  wire        lane2_frame,
  input  wire [7:0]  lane3_data,
  input  wire        lane3_frame,
  output wire [15:0] out_data,
  output wire        out_valid,
  output wire        out_clk,
  output wire        pmon_out,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en
);

  // pad side
  logic [3:0][7:0]  lane_data;
  logic [3:0]       lane_frame;
  logic             link_clk_pad;
  logic             clk_core;
  logic             rst_pad_n;
  logic             spi_sclk_pad;
  logic             spi_cs_pad_n;
  logic             spi_mosi_pad;
  logic             test_mode_pad;
  logic             scan_en_pad;
  logic [15:0]      out_data_core;
  logic             out_valid_core;
  logic             spi_miso_core;
  logic             pmon_osc;

  // clocks and resets
  logic             clk_link;
  logic             clk_spi;
  logic             rst_core_n;
  logic             rst_spi_n;
  logic             dp_reset;
  logic             clear_active;
  logic [9:0]       clear_addr;
  logic [3:0]       lane_reset_core;
  logic [3:0]       lane_reset_link_n;
  logic             merge_hold;

  // registers
  logic             request;
  logic             request_write;
  logic [6:0]       request_address;
  logic [25:0]      request_data;
  logic [31:0]      read_value;
  logic [3:0]       lane_reset_request;
  logic             dp_reset_request;
  logic [3:0]       lane_enable;
  logic [11:0]      coinc_width;
  logic [13:0]      delay_offset;
  logic [9:0]       energy_low;
  logic [9:0]       energy_high;
  logic [9:0]       pair_mask;
  logic [20:0]      frame_len_us;
  logic             pmon_en;
  logic [2:0]       pmon_sel;
  logic             bist_start;

  // lanes
  logic [3:0][8:0]  rd_ptr_gray;
  logic [3:0][8:0]  wr_ptr_gray;
  logic [3:0][3:0]  overflow_gray;
  logic [3:0][3:0]  frame_error_gray;
  logic [3:0]       lane_write_men;
  logic [3:0]       lane_write_wen;
  logic [3:0][8:0]  lane_write_addr;
  logic [3:0][31:0] lane_write_data;
  logic [3:0]       lane_read_men;
  logic [3:0][8:0]  lane_read_addr;
  logic [3:0][31:0] lane_read_data;
  logic [3:0]       lane_active;
  logic [3:0]       fifo_valid;
  item_t [3:0]      fifo_item;
  logic [3:0]       fifo_ready;
  logic [3:0]       lane_has_item;
  logic [3:0]       watchdog_fire;
  logic [3:0]       flag_overflow;
  logic [3:0]       flag_late;
  logic [3:0][11:0] overflow_count;
  logic [3:0][11:0] late_count;
  logic [3:0][7:0]  frame_error_count;

  // merge and window
  logic             last_valid;
  logic [MERGE_TS_BITS-1:0] last_ts;
  logic             select_valid;
  single_t          select_single;
  logic             item_valid;
  logic [39:0]      item_ts;
  logic                    match_valid;
  logic [WINDOW_DEPTH-1:0] match_prompt;
  logic [WINDOW_DEPTH-1:0] match_delayed;
  logic [1:0]              match_sector;
  logic [9:0]              match_crystal;
  logic [39:0]             match_ts;
  logic                    match_half;
  logic [5:0]              match_base;
  logic [13:0]             match_offset;
  logic [5:0]              write_count;
  logic [5:0]              read_position;
  logic [1:0]              read_sector;
  logic [9:0]              read_crystal;
  logic [15:0]             read_ts;

  // records and counter updates
  logic             pair_stall;
  logic [1:0]       pair_half_pending;
  logic             pair_valid;
  record_t          pair_record;
  logic             arrival_valid;
  logic [1:0]       arrival_sector;
  logic [9:0]       arrival_crystal;
  logic             arrival_half;
  logic [5:0]       arrival_delayed;
  logic             entry_valid;
  logic [1:0]       entry_sector;
  logic [9:0]       entry_crystal;
  logic             entry_half;

  // counter banks
  logic [3:0]       bank_high;
  logic [3:0]       bank_busy;
  logic [3:0][1:0]  bank_half_pending;
  logic [3:0]       saturate;
  logic [3:0]       saturate_half;
  logic [3:0]       cnt_rd_req;
  logic [9:0]       cnt_rd_addr;
  logic [3:0]       cnt_rd_valid;
  logic [3:0][63:0] cnt_rd_data;
  logic [3:0]       pass_req;
  logic [9:0]       pass_addr;
  logic [3:0]       pass_ack;
  logic [3:0][15:0] pass_singles;
  logic [3:0][15:0] pass_delayed;
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_din;
  logic [3:0][63:0] bank_dout;

  // frames and estimator
  logic [3:0][24:0] tot_singles;
  logic [31:0]      delayed_total;
  logic             frame_parity;
  logic [15:0]      frame_index;
  logic             frame_boundary;
  logic             frame_closed;
  logic [15:0]      closed_index;
  logic [5:0]       closed_flags;
  logic [39:0]      closed_start_ts;
  logic             pass_busy;

  // output
  logic             pair_drop;
  logic             rate_valid;
  record_t          rate_record;
  logic             rate_ready;
  logic             record_valid;
  record_t          record_data;
  logic             record_take;

  // bist
  logic             bist_hold;
  logic             bist_running;
  logic             bist_done;
  logic             bist_fail;
  logic [2:0]       bist_fail_memory;
  logic [9:0]       bist_fail_address;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_addr;
  logic             bist_data;
  logic             bist_compare;
  logic             bist_expect;
  logic [7:0]       memory_fail;

  // input pads
  pad_in u_pad_lane0_data_0 (.pad(lane0_data[0]), .p2c(lane_data[0][0]));
  pad_in u_pad_lane0_data_1 (.pad(lane0_data[1]), .p2c(lane_data[0][1]));
  pad_in u_pad_lane0_data_2 (.pad(lane0_data[2]), .p2c(lane_data[0][2]));
  pad_in u_pad_lane0_data_3 (.pad(lane0_data[3]), .p2c(lane_data[0][3]));
  pad_in u_pad_lane0_data_4 (.pad(lane0_data[4]), .p2c(lane_data[0][4]));
  pad_in u_pad_lane0_data_5 (.pad(lane0_data[5]), .p2c(lane_data[0][5]));
  pad_in u_pad_lane0_data_6 (.pad(lane0_data[6]), .p2c(lane_data[0][6]));
  pad_in u_pad_lane0_data_7 (.pad(lane0_data[7]), .p2c(lane_data[0][7]));
  pad_in u_pad_lane0_frame (.pad(lane0_frame), .p2c(lane_frame[0]));
  pad_in u_pad_lane1_data_0 (.pad(lane1_data[0]), .p2c(lane_data[1][0]));
  pad_in u_pad_lane1_data_1 (.pad(lane1_data[1]), .p2c(lane_data[1][1]));
  pad_in u_pad_lane1_data_2 (.pad(lane1_data[2]), .p2c(lane_data[1][2]));
  pad_in u_pad_lane1_data_3 (.pad(lane1_data[3]), .p2c(lane_data[1][3]));
  pad_in u_pad_lane1_data_4 (.pad(lane1_data[4]), .p2c(lane_data[1][4]));
  pad_in u_pad_lane1_data_5 (.pad(lane1_data[5]), .p2c(lane_data[1][5]));
  pad_in u_pad_lane1_data_6 (.pad(lane1_data[6]), .p2c(lane_data[1][6]));
  pad_in u_pad_lane1_data_7 (.pad(lane1_data[7]), .p2c(lane_data[1][7]));
  pad_in u_pad_lane1_frame (.pad(lane1_frame), .p2c(lane_frame[1]));
  pad_in u_pad_lane2_data_0 (.pad(lane2_data[0]), .p2c(lane_data[2][0]));
  pad_in u_pad_lane2_data_1 (.pad(lane2_data[1]), .p2c(lane_data[2][1]));
  pad_in u_pad_lane2_data_2 (.pad(lane2_data[2]), .p2c(lane_data[2][2]));
  pad_in u_pad_lane2_data_3 (.pad(lane2_data[3]), .p2c(lane_data[2][3]));
  pad_in u_pad_lane2_data_4 (.pad(lane2_data[4]), .p2c(lane_data[2][4]));
  pad_in u_pad_lane2_data_5 (.pad(lane2_data[5]), .p2c(lane_data[2][5]));
  pad_in u_pad_lane2_data_6 (.pad(lane2_data[6]), .p2c(lane_data[2][6]));
  pad_in u_pad_lane2_data_7 (.pad(lane2_data[7]), .p2c(lane_data[2][7]));
  pad_in u_pad_lane2_frame (.pad(lane2_frame), .p2c(lane_frame[2]));
  pad_in u_pad_lane3_data_0 (.pad(lane3_data[0]), .p2c(lane_data[3][0]));
  pad_in u_pad_lane3_data_1 (.pad(lane3_data[1]), .p2c(lane_data[3][1]));
  pad_in u_pad_lane3_data_2 (.pad(lane3_data[2]), .p2c(lane_data[3][2]));
  pad_in u_pad_lane3_data_3 (.pad(lane3_data[3]), .p2c(lane_data[3][3]));
  pad_in u_pad_lane3_data_4 (.pad(lane3_data[4]), .p2c(lane_data[3][4]));
  pad_in u_pad_lane3_data_5 (.pad(lane3_data[5]), .p2c(lane_data[3][5]));
  pad_in u_pad_lane3_data_6 (.pad(lane3_data[6]), .p2c(lane_data[3][6]));
  pad_in u_pad_lane3_data_7 (.pad(lane3_data[7]), .p2c(lane_data[3][7]));
  pad_in u_pad_lane3_frame (.pad(lane3_frame), .p2c(lane_frame[3]));
  pad_in u_pad_link_clk (.pad(link_clk), .p2c(link_clk_pad));
  pad_in u_pad_core_clk (.pad(core_clk), .p2c(clk_core));
  pad_in u_pad_rst_n (.pad(rst_n), .p2c(rst_pad_n));
  pad_in u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_pad_n));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  pad_in u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  pad_in u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));

  // scan_en_pad drives the test enable of every clock gate; scan insertion adds the scan flops

  // output pads
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_0 (.c2p(out_data_core[0]), .pad(out_data[0]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_1 (.c2p(out_data_core[1]), .pad(out_data[1]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_2 (.c2p(out_data_core[2]), .pad(out_data[2]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_3 (.c2p(out_data_core[3]), .pad(out_data[3]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_4 (.c2p(out_data_core[4]), .pad(out_data[4]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_5 (.c2p(out_data_core[5]), .pad(out_data[5]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_6 (.c2p(out_data_core[6]), .pad(out_data[6]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_7 (.c2p(out_data_core[7]), .pad(out_data[7]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_8 (.c2p(out_data_core[8]), .pad(out_data[8]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_9 (.c2p(out_data_core[9]), .pad(out_data[9]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_10 (.c2p(out_data_core[10]), .pad(out_data[10]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_11 (.c2p(out_data_core[11]), .pad(out_data[11]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_12 (.c2p(out_data_core[12]), .pad(out_data[12]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_13 (.c2p(out_data_core[13]), .pad(out_data[13]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_14 (.c2p(out_data_core[14]), .pad(out_data[14]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_data_15 (.c2p(out_data_core[15]), .pad(out_data[15]));
  pad_out #(.DRIVE_MA(16)) u_pad_out_valid (.c2p(out_valid_core), .pad(out_valid));
  pad_out #(.DRIVE_MA(30)) u_pad_out_clk (.c2p(clk_core), .pad(out_clk));
  pad_out #(.DRIVE_MA(16)) u_pad_pmon_out (.c2p(pmon_osc), .pad(pmon_out));
  pad_out #(.DRIVE_MA(16)) u_pad_spi_miso (.c2p(spi_miso_core), .pad(spi_miso));

  // test mode clocks
  clock_mux u_clock_mux_link (
    .clk_func(link_clk_pad),
    .clk_test(clk_core),
    .select_test(test_mode_pad),
    .clk_out(clk_link)
  );

  clock_mux u_clock_mux_spi (
    .clk_func(spi_sclk_pad),
    .clk_test(clk_core),
    .select_test(test_mode_pad),
    .clk_out(clk_spi)
  );

  reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_n(rst_pad_n),
    .test_mode(test_mode_pad),
    .lane_reset_request(lane_reset_request),
    .dp_reset_request(dp_reset_request),
    .bist_hold(bist_hold),
    .rst_core_n(rst_core_n),
    .rst_spi_n(rst_spi_n),
    .dp_reset(dp_reset),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .lane_reset_core(lane_reset_core),
    .lane_reset_link_n(lane_reset_link_n),
    .merge_hold(merge_hold)
  );

  // register port
  spi_slave u_spi_slave (
    .clk_spi(clk_spi),
    .rst_spi_n(rst_spi_n),
    .test_mode(test_mode_pad),
    .scan_en(scan_en_pad),
    .spi_cs_n(spi_cs_pad_n),
    .spi_mosi(spi_mosi_pad),
    .spi_miso(spi_miso_core),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_value(read_value)
  );

  regfile u_regfile (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_value(read_value),
    .lane_reset_request(lane_reset_request),
    .dp_reset_request(dp_reset_request),
    .lane_enable(lane_enable),
    .coinc_width(coinc_width),
    .delay_offset(delay_offset),
    .energy_low(energy_low),
    .energy_high(energy_high),
    .pair_mask(pair_mask),
    .frame_len_us(frame_len_us),
    .pmon_en(pmon_en),
    .pmon_sel(pmon_sel),
    .bist_start(bist_start),
    .watchdog_fire(watchdog_fire),
    .dp_reset(dp_reset),
    .merge_hold(merge_hold),
    .clear_active(clear_active),
    .pass_busy(pass_busy),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_memory(bist_fail_memory),
    .bist_fail_address(bist_fail_address),
    .frame_index(frame_index),
    .frame_parity(frame_parity),
    .overflow_count(overflow_count),
    .late_count(late_count),
    .frame_error_count(frame_error_count),
    .sector_singles(tot_singles),
    .delayed_total(delayed_total),
    .pair_drop(pair_drop),
    .cnt_rd_req(cnt_rd_req),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_valid(cnt_rd_valid),
    .cnt_rd_data(cnt_rd_data)
  );

  // lanes
  lane_rx u_lane_rx0 (
    .clk_link(clk_link),
    .rst_link_n(lane_reset_link_n[0]),
    .lane_data(lane_data[0]),
    .lane_frame(lane_frame[0]),
    .rd_ptr_gray(rd_ptr_gray[0]),
    .wr_ptr_gray(wr_ptr_gray[0]),
    .overflow_gray(overflow_gray[0]),
    .frame_error_gray(frame_error_gray[0]),
    .sram_men(lane_write_men[0]),
    .sram_wen(lane_write_wen[0]),
    .sram_addr(lane_write_addr[0]),
    .sram_din(lane_write_data[0])
  );

  lane_fifo u_lane_fifo0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .lane_reset_core(lane_reset_core[0]),
    .lane_enable(lane_enable[0]),
    .wr_ptr_gray(wr_ptr_gray[0]),
    .rd_ptr_gray(rd_ptr_gray[0]),
    .overflow_gray(overflow_gray[0]),
    .frame_error_gray(frame_error_gray[0]),
    .sram_men(lane_read_men[0]),
    .sram_addr(lane_read_addr[0]),
    .sram_dout(lane_read_data[0]),
    .in_merge(lane_active[0]),
    .item_valid(fifo_valid[0]),
    .item(fifo_item[0]),
    .item_ready(fifo_ready[0]),
    .lane_has_item(lane_has_item[0]),
    .last_valid(last_valid),
    .last_ts(last_ts),
    .watchdog_fire(watchdog_fire[0]),
    .flag_overflow(flag_overflow[0]),
    .flag_late(flag_late[0]),
    .overflow_count(overflow_count[0]),
    .late_count(late_count[0]),
    .frame_error_count(frame_error_count[0])
  );

  sram_2p_512x32 u_lane0 (
    .clk_a(clk_link),
    .a_men(lane_write_men[0]),
    .a_wen(lane_write_wen[0]),
    .a_addr(lane_write_addr[0]),
    .a_din(lane_write_data[0]),
    .clk_b(clk_core),
    .b_men(lane_read_men[0]),
    .b_addr(lane_read_addr[0]),
    .b_dout(lane_read_data[0]),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[0])
  );

  lane_rx u_lane_rx1 (
    .clk_link(clk_link),
    .rst_link_n(lane_reset_link_n[1]),
    .lane_data(lane_data[1]),
    .lane_frame(lane_frame[1]),
    .rd_ptr_gray(rd_ptr_gray[1]),
    .wr_ptr_gray(wr_ptr_gray[1]),
    .overflow_gray(overflow_gray[1]),
    .frame_error_gray(frame_error_gray[1]),
    .sram_men(lane_write_men[1]),
    .sram_wen(lane_write_wen[1]),
    .sram_addr(lane_write_addr[1]),
    .sram_din(lane_write_data[1])
  );

  lane_fifo u_lane_fifo1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .lane_reset_core(lane_reset_core[1]),
    .lane_enable(lane_enable[1]),
    .wr_ptr_gray(wr_ptr_gray[1]),
    .rd_ptr_gray(rd_ptr_gray[1]),
    .overflow_gray(overflow_gray[1]),
    .frame_error_gray(frame_error_gray[1]),
    .sram_men(lane_read_men[1]),
    .sram_addr(lane_read_addr[1]),
    .sram_dout(lane_read_data[1]),
    .in_merge(lane_active[1]),
    .item_valid(fifo_valid[1]),
    .item(fifo_item[1]),
    .item_ready(fifo_ready[1]),
    .lane_has_item(lane_has_item[1]),
    .last_valid(last_valid),
    .last_ts(last_ts),
    .watchdog_fire(watchdog_fire[1]),
    .flag_overflow(flag_overflow[1]),
    .flag_late(flag_late[1]),
    .overflow_count(overflow_count[1]),
    .late_count(late_count[1]),
    .frame_error_count(frame_error_count[1])
  );

  sram_2p_512x32 u_lane1 (
    .clk_a(clk_link),
    .a_men(lane_write_men[1]),
    .a_wen(lane_write_wen[1]),
    .a_addr(lane_write_addr[1]),
    .a_din(lane_write_data[1]),
    .clk_b(clk_core),
    .b_men(lane_read_men[1]),
    .b_addr(lane_read_addr[1]),
    .b_dout(lane_read_data[1]),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[1])
  );

  lane_rx u_lane_rx2 (
    .clk_link(clk_link),
    .rst_link_n(lane_reset_link_n[2]),
    .lane_data(lane_data[2]),
    .lane_frame(lane_frame[2]),
    .rd_ptr_gray(rd_ptr_gray[2]),
    .wr_ptr_gray(wr_ptr_gray[2]),
    .overflow_gray(overflow_gray[2]),
    .frame_error_gray(frame_error_gray[2]),
    .sram_men(lane_write_men[2]),
    .sram_wen(lane_write_wen[2]),
    .sram_addr(lane_write_addr[2]),
    .sram_din(lane_write_data[2])
  );

  lane_fifo u_lane_fifo2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .lane_reset_core(lane_reset_core[2]),
    .lane_enable(lane_enable[2]),
    .wr_ptr_gray(wr_ptr_gray[2]),
    .rd_ptr_gray(rd_ptr_gray[2]),
    .overflow_gray(overflow_gray[2]),
    .frame_error_gray(frame_error_gray[2]),
    .sram_men(lane_read_men[2]),
    .sram_addr(lane_read_addr[2]),
    .sram_dout(lane_read_data[2]),
    .in_merge(lane_active[2]),
    .item_valid(fifo_valid[2]),
    .item(fifo_item[2]),
    .item_ready(fifo_ready[2]),
    .lane_has_item(lane_has_item[2]),
    .last_valid(last_valid),
    .last_ts(last_ts),
    .watchdog_fire(watchdog_fire[2]),
    .flag_overflow(flag_overflow[2]),
    .flag_late(flag_late[2]),
    .overflow_count(overflow_count[2]),
    .late_count(late_count[2]),
    .frame_error_count(frame_error_count[2])
  );

  sram_2p_512x32 u_lane2 (
    .clk_a(clk_link),
    .a_men(lane_write_men[2]),
    .a_wen(lane_write_wen[2]),
    .a_addr(lane_write_addr[2]),
    .a_din(lane_write_data[2]),
    .clk_b(clk_core),
    .b_men(lane_read_men[2]),
    .b_addr(lane_read_addr[2]),
    .b_dout(lane_read_data[2]),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[2])
  );

  lane_rx u_lane_rx3 (
    .clk_link(clk_link),
    .rst_link_n(lane_reset_link_n[3]),
    .lane_data(lane_data[3]),
    .lane_frame(lane_frame[3]),
    .rd_ptr_gray(rd_ptr_gray[3]),
    .wr_ptr_gray(wr_ptr_gray[3]),
    .overflow_gray(overflow_gray[3]),
    .frame_error_gray(frame_error_gray[3]),
    .sram_men(lane_write_men[3]),
    .sram_wen(lane_write_wen[3]),
    .sram_addr(lane_write_addr[3]),
    .sram_din(lane_write_data[3])
  );

  lane_fifo u_lane_fifo3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .lane_reset_core(lane_reset_core[3]),
    .lane_enable(lane_enable[3]),
    .wr_ptr_gray(wr_ptr_gray[3]),
    .rd_ptr_gray(rd_ptr_gray[3]),
    .overflow_gray(overflow_gray[3]),
    .frame_error_gray(frame_error_gray[3]),
    .sram_men(lane_read_men[3]),
    .sram_addr(lane_read_addr[3]),
    .sram_dout(lane_read_data[3]),
    .in_merge(lane_active[3]),
    .item_valid(fifo_valid[3]),
    .item(fifo_item[3]),
    .item_ready(fifo_ready[3]),
    .lane_has_item(lane_has_item[3]),
    .last_valid(last_valid),
    .last_ts(last_ts),
    .watchdog_fire(watchdog_fire[3]),
    .flag_overflow(flag_overflow[3]),
    .flag_late(flag_late[3]),
    .overflow_count(overflow_count[3]),
    .late_count(late_count[3]),
    .frame_error_count(frame_error_count[3])
  );

  sram_2p_512x32 u_lane3 (
    .clk_a(clk_link),
    .a_men(lane_write_men[3]),
    .a_wen(lane_write_wen[3]),
    .a_addr(lane_write_addr[3]),
    .a_din(lane_write_data[3]),
    .clk_b(clk_core),
    .b_men(lane_read_men[3]),
    .b_addr(lane_read_addr[3]),
    .b_dout(lane_read_data[3]),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[3])
  );

  // merge, window and records
  merge u_merge (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .merge_hold(merge_hold),
    .lane_active(lane_active),
    .fifo_valid(fifo_valid),
    .fifo_item(fifo_item),
    .fifo_ready(fifo_ready),
    .lane_has_item(lane_has_item),
    .pair_stall(pair_stall),
    .bank_high(bank_high),
    .select_valid(select_valid),
    .select_single(select_single),
    .item_valid(item_valid),
    .item_ts(item_ts),
    .last_valid(last_valid),
    .last_ts(last_ts)
  );

  window u_window (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .select_valid(select_valid),
    .select_single(select_single),
    .coinc_width(coinc_width),
    .delay_offset(delay_offset),
    .energy_low(energy_low),
    .energy_high(energy_high),
    .pair_mask(pair_mask),
    .frame_parity(frame_parity),
    .match_valid(match_valid),
    .match_prompt(match_prompt),
    .match_delayed(match_delayed),
    .match_sector(match_sector),
    .match_crystal(match_crystal),
    .match_ts(match_ts),
    .match_half(match_half),
    .match_base(match_base),
    .match_offset(match_offset),
    .write_count(write_count),
    .read_position(read_position),
    .read_sector(read_sector),
    .read_crystal(read_crystal),
    .read_ts(read_ts)
  );

  pair_gen u_pair_gen (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .match_valid(match_valid),
    .match_prompt(match_prompt),
    .match_delayed(match_delayed),
    .match_sector(match_sector),
    .match_crystal(match_crystal),
    .match_ts(match_ts),
    .match_half(match_half),
    .match_base(match_base),
    .match_offset(match_offset),
    .write_count(write_count),
    .read_position(read_position),
    .read_sector(read_sector),
    .read_crystal(read_crystal),
    .read_ts(read_ts),
    .bank_busy(bank_busy),
    .pair_valid(pair_valid),
    .pair_record(pair_record),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_crystal(arrival_crystal),
    .arrival_half(arrival_half),
    .arrival_delayed(arrival_delayed),
    .entry_valid(entry_valid),
    .entry_sector(entry_sector),
    .entry_crystal(entry_crystal),
    .entry_half(entry_half),
    .pair_stall(pair_stall),
    .half_pending(pair_half_pending)
  );

  // counter banks
  counter_bank #(
    .SECTOR(2'd0)
  ) u_counter_bank0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_crystal(arrival_crystal),
    .arrival_half(arrival_half),
    .arrival_delayed(arrival_delayed),
    .entry_valid(entry_valid),
    .entry_sector(entry_sector),
    .entry_crystal(entry_crystal),
    .entry_half(entry_half),
    .queue_high(bank_high[0]),
    .queue_busy(bank_busy[0]),
    .half_pending(bank_half_pending[0]),
    .saturate(saturate[0]),
    .saturate_half(saturate_half[0]),
    .cnt_rd_req(cnt_rd_req[0]),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_valid(cnt_rd_valid[0]),
    .cnt_rd_data(cnt_rd_data[0]),
    .pass_req(pass_req[0]),
    .pass_addr(pass_addr),
    .pass_half(~frame_parity),
    .pass_ack(pass_ack[0]),
    .pass_singles(pass_singles[0]),
    .pass_delayed(pass_delayed[0]),
    .sram_men(bank_men[0]),
    .sram_wen(bank_wen[0]),
    .sram_addr(bank_addr[0]),
    .sram_din(bank_din[0]),
    .sram_dout(bank_dout[0])
  );

  sram_1p_1024x64 u_bank0 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .addr(bank_addr[0]),
    .din(bank_din[0]),
    .dout(bank_dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[4])
  );

  counter_bank #(
    .SECTOR(2'd1)
  ) u_counter_bank1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_crystal(arrival_crystal),
    .arrival_half(arrival_half),
    .arrival_delayed(arrival_delayed),
    .entry_valid(entry_valid),
    .entry_sector(entry_sector),
    .entry_crystal(entry_crystal),
    .entry_half(entry_half),
    .queue_high(bank_high[1]),
    .queue_busy(bank_busy[1]),
    .half_pending(bank_half_pending[1]),
    .saturate(saturate[1]),
    .saturate_half(saturate_half[1]),
    .cnt_rd_req(cnt_rd_req[1]),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_valid(cnt_rd_valid[1]),
    .cnt_rd_data(cnt_rd_data[1]),
    .pass_req(pass_req[1]),
    .pass_addr(pass_addr),
    .pass_half(~frame_parity),
    .pass_ack(pass_ack[1]),
    .pass_singles(pass_singles[1]),
    .pass_delayed(pass_delayed[1]),
    .sram_men(bank_men[1]),
    .sram_wen(bank_wen[1]),
    .sram_addr(bank_addr[1]),
    .sram_din(bank_din[1]),
    .sram_dout(bank_dout[1])
  );

  sram_1p_1024x64 u_bank1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .addr(bank_addr[1]),
    .din(bank_din[1]),
    .dout(bank_dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[5])
  );

  counter_bank #(
    .SECTOR(2'd2)
  ) u_counter_bank2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_crystal(arrival_crystal),
    .arrival_half(arrival_half),
    .arrival_delayed(arrival_delayed),
    .entry_valid(entry_valid),
    .entry_sector(entry_sector),
    .entry_crystal(entry_crystal),
    .entry_half(entry_half),
    .queue_high(bank_high[2]),
    .queue_busy(bank_busy[2]),
    .half_pending(bank_half_pending[2]),
    .saturate(saturate[2]),
    .saturate_half(saturate_half[2]),
    .cnt_rd_req(cnt_rd_req[2]),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_valid(cnt_rd_valid[2]),
    .cnt_rd_data(cnt_rd_data[2]),
    .pass_req(pass_req[2]),
    .pass_addr(pass_addr),
    .pass_half(~frame_parity),
    .pass_ack(pass_ack[2]),
    .pass_singles(pass_singles[2]),
    .pass_delayed(pass_delayed[2]),
    .sram_men(bank_men[2]),
    .sram_wen(bank_wen[2]),
    .sram_addr(bank_addr[2]),
    .sram_din(bank_din[2]),
    .sram_dout(bank_dout[2])
  );

  sram_1p_1024x64 u_bank2 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .addr(bank_addr[2]),
    .din(bank_din[2]),
    .dout(bank_dout[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[6])
  );

  counter_bank #(
    .SECTOR(2'd3)
  ) u_counter_bank3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_crystal(arrival_crystal),
    .arrival_half(arrival_half),
    .arrival_delayed(arrival_delayed),
    .entry_valid(entry_valid),
    .entry_sector(entry_sector),
    .entry_crystal(entry_crystal),
    .entry_half(entry_half),
    .queue_high(bank_high[3]),
    .queue_busy(bank_busy[3]),
    .half_pending(bank_half_pending[3]),
    .saturate(saturate[3]),
    .saturate_half(saturate_half[3]),
    .cnt_rd_req(cnt_rd_req[3]),
    .cnt_rd_addr(cnt_rd_addr),
    .cnt_rd_valid(cnt_rd_valid[3]),
    .cnt_rd_data(cnt_rd_data[3]),
    .pass_req(pass_req[3]),
    .pass_addr(pass_addr),
    .pass_half(~frame_parity),
    .pass_ack(pass_ack[3]),
    .pass_singles(pass_singles[3]),
    .pass_delayed(pass_delayed[3]),
    .sram_men(bank_men[3]),
    .sram_wen(bank_wen[3]),
    .sram_addr(bank_addr[3]),
    .sram_din(bank_din[3]),
    .sram_dout(bank_dout[3])
  );

  sram_1p_1024x64 u_bank3 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en_pad),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .addr(bank_addr[3]),
    .din(bank_din[3]),
    .dout(bank_dout[3]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(memory_fail[7])
  );

  // frames and estimate
  sector_totals u_sector_totals (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .arrival_valid(arrival_valid),
    .arrival_sector(arrival_sector),
    .arrival_half(arrival_half),
    .entry_valid(entry_valid),
    .entry_half(entry_half),
    .frame_parity(frame_parity),
    .frame_boundary(frame_boundary),
    .tot_singles(tot_singles),
    .delayed_total(delayed_total)
  );

  frame_timer u_frame_timer (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .item_valid(item_valid),
    .item_ts(item_ts),
    .frame_len_us(frame_len_us),
    .pass_busy(pass_busy),
    .pair_half_pending(pair_half_pending),
    .bank_half_pending(bank_half_pending),
    .watchdog_fire(watchdog_fire),
    .pair_drop(pair_drop),
    .saturate(saturate),
    .saturate_half(saturate_half),
    .flag_overflow(flag_overflow),
    .flag_late(flag_late),
    .frame_parity(frame_parity),
    .frame_index(frame_index),
    .frame_boundary(frame_boundary),
    .frame_closed(frame_closed),
    .closed_index(closed_index),
    .closed_flags(closed_flags),
    .closed_start_ts(closed_start_ts)
  );

  estimator u_estimator (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .dp_reset(dp_reset),
    .scan_en(scan_en_pad),
    .frame_closed(frame_closed),
    .closed_index(closed_index),
    .closed_flags(closed_flags),
    .closed_start_ts(closed_start_ts),
    .tot_singles(tot_singles),
    .delayed_total(delayed_total),
    .pair_mask(pair_mask),
    .pass_busy(pass_busy),
    .pass_req(pass_req),
    .pass_addr(pass_addr),
    .pass_ack(pass_ack),
    .pass_singles(pass_singles),
    .pass_delayed(pass_delayed),
    .rate_valid(rate_valid),
    .rate_record(rate_record),
    .rate_ready(rate_ready)
  );

  // output
  out_queue u_out_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .dp_reset(dp_reset),
    .pair_valid(pair_valid),
    .pair_record(pair_record),
    .pair_drop(pair_drop),
    .rate_valid(rate_valid),
    .rate_record(rate_record),
    .rate_ready(rate_ready),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_take(record_take)
  );

  out_tx u_out_tx (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .dp_reset(dp_reset),
    .test_mode(test_mode_pad),
    .scan_en(scan_en_pad),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_take(record_take),
    .out_data(out_data_core),
    .out_valid(out_valid_core)
  );

  // memory test
  mbist u_mbist (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en_pad),
    .bist_start(bist_start),
    .bist_hold(bist_hold),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_memory(bist_fail_memory),
    .bist_fail_address(bist_fail_address),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .memory_fail(memory_fail)
  );

  // process monitor
  process_monitor u_pmon (
    .EN(pmon_en),
    .SEL(pmon_sel),
    .OSC(pmon_osc)
  );

endmodule
