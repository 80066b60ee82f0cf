s/pad_out #(.DRIVE_MA(16)) u_pad_out_data_5 /pad_out #(.DRIVE_MA(24)) u_pad_out_data_5 /
