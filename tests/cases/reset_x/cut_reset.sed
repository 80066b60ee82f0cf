/ \\u_out_tx\.out_valid\$/,/\.RESET_B(/s/\.RESET_B([^)]*)/.RESET_B()/
