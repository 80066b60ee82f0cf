module estimator
  import ascolite_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             dp_reset,
  input  logic             scan_en,

  input  logic             frame_closed,
  input  logic [15:0]      closed_index,
  input  logic [5:0]       closed_flags,
  input  logic [39:0]      closed_start_ts,
  input  logic [3:0][24:0] tot_singles,
  input  logic [31:0]      delayed_total,
  input  logic [9:0]       pair_mask,

  output logic             pass_busy,
  output logic [3:0]       pass_req,
  output logic [9:0]       pass_addr,
  input  logic [3:0]       pass_ack,
  input  logic [3:0][15:0] pass_singles,
  input  logic [3:0][15:0] pass_delayed,

  output logic             rate_valid,
  output record_t          rate_record,
  input  logic             rate_ready
);

  typedef enum logic [3:0] {
    IDLE,
    FRAME_RECORD,
    WEIGHT_START,
    WEIGHT_MULTIPLY,
    WEIGHT_ADD,
    FACTOR_START,
    FACTOR_MULTIPLY,
    FACTOR_LOAD,
    FACTOR_LIMIT,
    FACTOR_DIVIDE,
    PASS
  } state_t;

  typedef enum logic [1:0] {
    EMIT_SELECT,
    EMIT_MULTIPLY,
    EMIT_RECORD
  } emit_phase_t;

  localparam logic [23:0] FACTOR_MAX = 24'hFF_FFFF;
  localparam logic [17:0] RANDOMS_MAX = 18'h3_FFFF;

  logic             clk_estimator;
  state_t           state;
  logic [4:0]       step;
  logic [3:0]       pair;
  logic [1:0]       sector;
  logic [9:0]       mask;
  logic [58:0]      product;
  logic [53:0]      weight;
  logic [54:0]      remainder;
  logic [22:0]      quotient;
  logic [3:0][23:0] factor;
  logic [3:0]       acknowledged;
  logic             fetch_done;
  logic [3:0][15:0] fetched_singles;
  logic [3:0][15:0] fetched_delayed;
  logic             emit_valid;
  emit_phase_t      emit_phase;
  logic [9:0]       emit_addr;
  logic [3:0]       pending;
  logic [3:0][15:0] singles;
  logic [3:0][15:0] delayed;
  logic [39:0]      scaled;

  logic [15:0]      mask_by_pair;
  logic             pair_enabled;
  logic [1:0]       pair_first;
  logic [1:0]       pair_second;
  logic [31:0]      multiplicand;
  logic [26:0]      multiplier;
  logic [32:0]      partial_sum;
  logic [26:0]      sector_total;
  logic [7:0]       numerator_high;
  logic             numerator_bit;
  logic [54:0]      divide_operand;
  logic [55:0]      difference;
  logic             fits;
  logic [3:0]       nonzero;
  logic [3:0]       candidates;
  logic [1:0]       next_sector;
  logic             emit_free;
  logic             all_acknowledged;
  logic             transfer;
  logic [7:0]       multiplier_byte;
  logic [17:0]      randoms;

  // the fit and the pass run for a small part of each frame
  clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(frame_closed || state != IDLE),
    .test_enable(scan_en),
    .gated_clk(clk_estimator)
  );

  // sectors of a pair index
  always_comb begin
    case (pair)
      4'd0: {pair_first, pair_second} = {2'd0, 2'd0};
      4'd1: {pair_first, pair_second} = {2'd0, 2'd1};
      4'd2: {pair_first, pair_second} = {2'd0, 2'd2};
      4'd3: {pair_first, pair_second} = {2'd0, 2'd3};
      4'd4: {pair_first, pair_second} = {2'd1, 2'd1};
      4'd5: {pair_first, pair_second} = {2'd1, 2'd2};
      4'd6: {pair_first, pair_second} = {2'd1, 2'd3};
      4'd7: {pair_first, pair_second} = {2'd2, 2'd2};
      4'd8: {pair_first, pair_second} = {2'd2, 2'd3};
      default: {pair_first, pair_second} = {2'd3, 2'd3};
    endcase
  end

  // indexes 10 to 15 are never reached, but must read as disabled
  assign mask_by_pair = {6'd0, mask};
  assign pair_enabled = mask_by_pair[pair];

  // T of the current sector: singles of every sector paired with it
  always_comb begin
    sector_total = 27'd0;
    for (int other = 0; other < 4; other++) begin
      if (mask[pair_index(sector, 2'(other))]) begin
        sector_total = sector_total + 27'(tot_singles[other]);
      end
    end
  end

  // shift-add multiplier: S[a] x S[b] for W, DT x T[a] for F
  assign multiplicand = (state == WEIGHT_MULTIPLY) ? 32'(tot_singles[pair_first]) : delayed_total;
  assign multiplier = (state == WEIGHT_START) ? 27'(tot_singles[pair_second]) : sector_total;
  assign partial_sum = {1'b0, product[58:27]} + (product[0] ? {1'b0, multiplicand} : 33'd0);

  // restoring division of DT x T x 2^16 by W; the low 16 numerator bits are zero
  assign numerator_high = product[7:0];
  assign numerator_bit = (step < 5'd8) ? numerator_high[3'd7 - step[2:0]] : 1'b0;
  assign divide_operand = (state == FACTOR_LIMIT) ? remainder : {remainder[53:0], numerator_bit};
  assign difference = {1'b0, divide_operand} - {2'b00, weight};
  assign fits = !difference[55];

  // pass: the next address is fetched while the records of the current one go out
  assign all_acknowledged = (acknowledged | pass_ack) == 4'hF;
  assign emit_free = !emit_valid || (emit_phase == EMIT_SELECT && candidates == 4'd0);
  assign transfer = state == PASS && !fetch_done && all_acknowledged && emit_free;

  // next sector with a count
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      nonzero[index] = singles[index] != 16'd0 || delayed[index] != 16'd0;
    end
  end

  assign candidates = pending & nonzero;
  assign next_sector = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd3;

  // s x F eight bits per cycle, most significant first
  assign multiplier_byte = step[0] ? singles[sector][7:0] : singles[sector][15:8];
  assign randoms = (scaled[39:32] != 8'd0) ? RANDOMS_MAX : scaled[31:14];

  // records
  always_comb begin
    if (state == FRAME_RECORD) begin
      rate_record = {REC_FRAME, closed_index, closed_flags, closed_start_ts};
    end else begin
      rate_record = {REC_RATE, sector, emit_addr, singles[sector], delayed[sector], randoms};
    end
  end

  assign rate_valid = state == FRAME_RECORD || (state == PASS && emit_valid && emit_phase == EMIT_RECORD);
  assign pass_busy = state != IDLE;

  always_comb begin
    pass_req = 4'd0;
    if (state == PASS && !fetch_done) begin
      pass_req = ~acknowledged;
    end
  end

  // sequencer
  always_ff @(posedge clk_estimator or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      step <= 5'd0;
      pair <= 4'd0;
      sector <= 2'd0;
      pass_addr <= 10'd0;
      acknowledged <= 4'd0;
      fetch_done <= 1'b0;
      emit_valid <= 1'b0;
      emit_phase <= EMIT_SELECT;
      emit_addr <= 10'd0;
      pending <= 4'd0;
    end else if (dp_reset) begin
      state <= IDLE;
      emit_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_closed) begin
            state <= FRAME_RECORD;
          end
        end
        FRAME_RECORD: begin
          if (rate_ready) begin
            state <= WEIGHT_START;
            pair <= 4'd0;
          end
        end
        WEIGHT_START: begin
          step <= 5'd0;
          if (pair_enabled) begin
            state <= WEIGHT_MULTIPLY;
          end else if (pair == 4'd9) begin
            state <= FACTOR_START;
            sector <= 2'd0;
          end else begin
            pair <= pair + 4'd1;
          end
        end
        WEIGHT_MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd26) begin
            state <= WEIGHT_ADD;
          end
        end
        WEIGHT_ADD: begin
          if (pair == 4'd9) begin
            state <= FACTOR_START;
            sector <= 2'd0;
          end else begin
            state <= WEIGHT_START;
            pair <= pair + 4'd1;
          end
        end
        FACTOR_START: begin
          step <= 5'd0;
          state <= FACTOR_MULTIPLY;
        end
        FACTOR_MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd26) begin
            state <= FACTOR_LOAD;
          end
        end
        FACTOR_LOAD: begin
          state <= FACTOR_LIMIT;
        end
        FACTOR_LIMIT: begin
          step <= 5'd0;
          if (weight == 54'd0 || fits) begin
            if (sector == 2'd3) begin
              state <= PASS;
              pass_addr <= 10'd0;
              acknowledged <= 4'd0;
              fetch_done <= 1'b0;
              emit_valid <= 1'b0;
            end else begin
              state <= FACTOR_START;
              sector <= sector + 2'd1;
            end
          end else begin
            state <= FACTOR_DIVIDE;
          end
        end
        FACTOR_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd23) begin
            if (sector == 2'd3) begin
              state <= PASS;
              pass_addr <= 10'd0;
              acknowledged <= 4'd0;
              fetch_done <= 1'b0;
              emit_valid <= 1'b0;
            end else begin
              state <= FACTOR_START;
              sector <= sector + 2'd1;
            end
          end
        end
        PASS: begin
          if (fetch_done && !emit_valid) begin
            state <= IDLE;
          end

          // fetch
          if (transfer) begin
            acknowledged <= 4'd0;
            emit_addr <= pass_addr;
            if (pass_addr == 10'd1023) begin
              fetch_done <= 1'b1;
            end else begin
              pass_addr <= pass_addr + 10'd1;
            end
          end else if (!fetch_done) begin
            acknowledged <= acknowledged | pass_ack;
          end

          // emit
          if (transfer) begin
            emit_valid <= 1'b1;
            emit_phase <= EMIT_SELECT;
            pending <= 4'hF;
          end else if (emit_valid) begin
            case (emit_phase)
              EMIT_SELECT: begin
                step <= 5'd0;
                if (candidates != 4'd0) begin
                  emit_phase <= EMIT_MULTIPLY;
                  sector <= next_sector;
                  pending[next_sector] <= 1'b0;
                end else begin
                  emit_valid <= 1'b0;
                end
              end
              EMIT_MULTIPLY: begin
                step <= step + 5'd1;
                if (step == 5'd1) begin
                  emit_phase <= EMIT_RECORD;
                end
              end
              default: begin
                if (rate_ready) begin
                  emit_phase <= EMIT_SELECT;
                end
              end
            endcase
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // arithmetic registers, guarded by the sequencer
  always_ff @(posedge clk_estimator) begin
    if (state == FRAME_RECORD) begin
      mask <= pair_mask;
      weight <= 54'd0;
    end

    if (state == WEIGHT_START || state == FACTOR_START) begin
      product <= {32'd0, multiplier};
    end else if (state == WEIGHT_MULTIPLY || state == FACTOR_MULTIPLY) begin
      product <= {partial_sum, product[26:1]};
    end

    // floor(S[a] x S[a] / 2) for a pair of one sector
    if (state == WEIGHT_ADD) begin
      if (pair_first == pair_second) begin
        weight <= weight + product[54:1];
      end else begin
        weight <= weight + product[53:0];
      end
    end

    if (state == FACTOR_LOAD) begin
      remainder <= {4'd0, product[58:8]};
      quotient <= 23'd0;
    end else if (state == FACTOR_DIVIDE) begin
      remainder <= fits ? difference[54:0] : divide_operand;
      quotient <= {quotient[21:0], fits};
    end

    if (state == FACTOR_LIMIT) begin
      if (weight == 54'd0) begin
        factor[sector] <= 24'd0;
      end else if (fits) begin
        factor[sector] <= FACTOR_MAX;
      end
    end else if (state == FACTOR_DIVIDE && step == 5'd23) begin
      factor[sector] <= {quotient, fits};
    end

    // counts of a bank that acknowledges in the transfer cycle bypass the fetch buffer
    for (int bank = 0; bank < 4; bank++) begin
      if (pass_ack[bank]) begin
        fetched_singles[bank] <= pass_singles[bank];
        fetched_delayed[bank] <= pass_delayed[bank];
      end
      if (transfer) begin
        singles[bank] <= pass_ack[bank] ? pass_singles[bank] : fetched_singles[bank];
        delayed[bank] <= pass_ack[bank] ? pass_delayed[bank] : fetched_delayed[bank];
      end
    end

    if (emit_phase == EMIT_SELECT) begin
      scaled <= 40'd0;
    end else if (emit_phase == EMIT_MULTIPLY) begin
      scaled <= {scaled[31:0], 8'd0} + 40'(factor[sector]) * 40'(multiplier_byte);
    end
  end

endmodule
