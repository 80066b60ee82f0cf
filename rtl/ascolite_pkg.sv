package ascolite_pkg;

  localparam int WINDOW_DEPTH = 16;
  localparam int HISTORY = 12;

  // the merge order and the late check compare whole timestamps modulo 2^40, so that they hold for
  // items up to 8.6 s apart; with 24 bits a merge that stood still for over 131 us (a lane that holds
  // one timestamp) threw every lane out after the lane resets
  localparam int MERGE_TS_BITS = 40;

  typedef logic [63:0] record_t;

  typedef struct packed {
    logic marker;
    logic [9:0] crystal;
    logic [9:0] energy;
    logic [39:0] ts;
  } item_t;

  typedef struct packed {
    logic [1:0] sector;
    logic [9:0] crystal;
    logic [9:0] energy;
    logic [39:0] ts;
  } single_t;

  // record types
  localparam logic [1:0] REC_PROMPT = 2'd0;
  localparam logic [1:0] REC_DELAYED = 2'd1;
  localparam logic [1:0] REC_RATE = 2'd2;
  localparam logic [1:0] REC_FRAME = 2'd3;

  // frame flag bits
  localparam int FLAG_WATCHDOG = 0;
  localparam int FLAG_PAIR_DROP = 1;
  localparam int FLAG_SATURATE = 2;
  localparam int FLAG_OVERRUN = 3;
  localparam int FLAG_OVERFLOW = 4;
  localparam int FLAG_LATE = 5;

  function automatic logic [3:0] pair_index(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] low;
    logic [1:0] high;
    low = (a <= b) ? a : b;
    high = (a <= b) ? b : a;
    case (low)
      2'd0: pair_index = {2'b00, high};
      2'd1: pair_index = 4'd3 + {2'b00, high};
      2'd2: pair_index = 4'd5 + {2'b00, high};
      default: pair_index = 4'd9;
    endcase
  endfunction

endpackage
