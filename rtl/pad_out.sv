module pad_out #(
  parameter int DRIVE_MA = 30
) (
  input  logic c2p,
  output wire  pad
);

  if (DRIVE_MA == 30) begin : g_drive30
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(c2p)
    );
  end else begin : g_drive16
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(c2p)
    );
  end

endmodule
