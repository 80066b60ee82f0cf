set bus_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 4.0 $bus_outputs
set_output_delay -clock out_clk -min 0.0 $bus_outputs
