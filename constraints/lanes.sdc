# pin budget at the pads: data valid from 4.5 ns after a link_clk edge to 1.0 ns after the next
set lane_inputs [get_ports {lane0_data[*] lane1_data[*] lane2_data[*] lane3_data[*] lane0_frame lane1_frame lane2_frame lane3_frame}]
set_input_delay -clock link_clk -max 4.5 $lane_inputs
set_input_delay -clock link_clk -min 1.0 $lane_inputs
