s/pad_out #(.DRIVE_MA(16)) u_pad_out_clk /pad_out u_pad_out_clk /
