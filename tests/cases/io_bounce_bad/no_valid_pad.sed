/ u_pad_out_valid /d
