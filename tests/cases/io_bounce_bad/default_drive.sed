s/pad_out #(.DRIVE_MA(16)) u_pad_out_valid /pad_out u_pad_out_valid /
