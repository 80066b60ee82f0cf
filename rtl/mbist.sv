module mbist (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,

  input  logic       bist_start,
  output logic       bist_hold,
  output logic       bist_running,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [2:0] bist_fail_memory,
  output logic [9:0] bist_fail_address,

  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  input  logic [7:0] memory_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  logic             clk_bist;
  state_t           state;
  logic [4:0]       wait_count;
  logic [2:0]       element;
  logic             write_phase;
  logic [9:0]       address;
  logic [3:0][9:0]  address_stage;

  logic             element_reads;
  logic             element_writes;
  logic             read_value;
  logic             write_value;
  logic             descending;
  logic             last_address;
  logic             next_descending;
  logic [2:0]       first_fail;

  // closed outside a run
  clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(bist_start || state != IDLE),
    .test_enable(scan_en),
    .gated_clk(clk_bist)
  );

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;

  // bus to the collars, which register it at each memory
  assign bist_en = state == ENABLE || state == MARCH || state == DRAIN;
  assign bist_men = state == MARCH;
  assign bist_wen = state == MARCH && (write_phase || !element_reads);
  assign bist_ren = state == MARCH && !write_phase && element_reads;
  assign bist_addr = address;
  assign bist_data = write_value;
  assign bist_compare = bist_ren;
  assign bist_expect = read_value;

  assign bist_hold = state != IDLE;
  assign bist_running = state != IDLE;

  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= HOLD;
            wait_count <= 5'd0;
          end
        end
        // lane and datapath resets settle before any BIST_EN edge
        HOLD: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd15) begin
            state <= ENABLE;
            wait_count <= 5'd0;
          end
        end
        ENABLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd1) begin
            state <= MARCH;
            element <= 3'd0;
            write_phase <= 1'b0;
            address <= 10'd0;
          end
        end
        MARCH: begin
          if (element_reads && element_writes && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= 5'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 10'd1023 : 10'd0;
            end
          end
        end
        // the last compares leave the collars
        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd7) begin
            state <= DISABLE;
            wait_count <= 5'd0;
          end
        end
        DISABLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd1) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // failing address: the collars report a read four cycles after it is on the bus
  always_ff @(posedge clk_bist) begin
    address_stage <= {address_stage[2:0], bist_addr};
  end

  always_comb begin
    first_fail = 3'd7;
    for (int memory = 6; memory >= 0; memory--) begin
      if (memory_fail[memory]) begin
        first_fail = 3'(memory);
      end
    end
  end

  always_ff @(posedge clk_bist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_memory <= 3'd0;
      bist_fail_address <= 10'd0;
    end else if (state == IDLE) begin
      if (bist_start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_fail_memory <= 3'd0;
        bist_fail_address <= 10'd0;
      end
    end else begin
      if (state == DISABLE && wait_count == 5'd1) begin
        bist_done <= 1'b1;
      end
      if (!bist_fail && memory_fail != 8'd0) begin
        bist_fail <= 1'b1;
        bist_fail_memory <= first_fail;
        bist_fail_address <= address_stage[3];
      end
    end
  end

endmodule
