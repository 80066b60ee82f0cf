module process_monitor (
  input  wire       EN,
  input  wire [2:0] SEL,
  output wire       OSC
);

  timeunit 1ns;
  timeprecision 1ps;

  logic phase;

  // half period (SEL + 2) x 5 ns
  always begin
    if (EN !== 1'b1) begin
      phase = 1'b0;
      @(EN);
    end else begin
      case (SEL)
        3'd0: #10;
        3'd1: #15;
        3'd2: #20;
        3'd3: #25;
        3'd4: #30;
        3'd5: #35;
        3'd6: #40;
        default: #45;
      endcase
      phase = ~phase;
    end
  end

  assign OSC = EN & phase;

endmodule
