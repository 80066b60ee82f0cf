set core_period 40.0
set test_clocking 1

source constraints/clocks.sdc

# The tester drives the scan-ins 10 ns after the core_clk edge and strobes the
# scan-outs 10 ns before the next one, which leaves the far lane pads and the
# east output pads most of the 40 ns period for their routes.
set scan_inputs [get_ports {lane0_data[0] lane0_data[1] lane1_data[0] lane1_data[1] lane2_data[0] lane2_data[1] lane3_data[0] lane3_data[1]}]
set scan_outputs [get_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]}]
set_input_delay -clock core_clk -max 10.0 $scan_inputs
set_input_delay -clock core_clk -min 10.0 $scan_inputs
set_output_delay -clock core_clk -max 10.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# the tester holds test_mode high while it shifts
set_case_analysis 1 [get_ports test_mode]

# The tester changes scan_en 10 ns after a core_clk edge, as it does the
# scan-ins, so that the scan-enable tree to every scan flop is timed here
# against the next edge. Shift and capture paths are both timed in this mode.
set_input_delay -clock core_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 10.0 [get_ports scan_en]

# the tester holds reset inactive while it shifts
set_case_analysis 1 [get_ports rst_n]

# the test clock mux takes core_clk, and the tester holds the link and SPI clocks low
set_case_analysis 0 [get_ports link_clk]
set_case_analysis 0 [get_ports spi_sclk]

# SPI stays deselected during shift
set_case_analysis 1 [get_ports spi_cs_n]
set_case_analysis 0 [get_ports spi_mosi]

# lane inputs that carry no scan-in are held low by the tester
set_case_analysis 0 [get_ports {lane0_data[7] lane0_data[6] lane0_data[5] lane0_data[4] lane0_data[3] lane0_data[2] lane0_frame}]
set_case_analysis 0 [get_ports {lane1_data[7] lane1_data[6] lane1_data[5] lane1_data[4] lane1_data[3] lane1_data[2] lane1_frame}]
set_case_analysis 0 [get_ports {lane2_data[7] lane2_data[6] lane2_data[5] lane2_data[4] lane2_data[3] lane2_data[2] lane2_frame}]
set_case_analysis 0 [get_ports {lane3_data[7] lane3_data[6] lane3_data[5] lane3_data[4] lane3_data[3] lane3_data[2] lane3_frame}]

# Outputs that carry no scan-out are not strobed while the tester shifts. The
# delay keeps these ports constrained, and the false path drops their paths.
set unstrobed_outputs [get_ports {out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] out_valid out_clk spi_miso}]
set_output_delay -clock core_clk -max 10.0 $unstrobed_outputs
set_output_delay -clock core_clk -min 0.0 $unstrobed_outputs
set_false_path -to $unstrobed_outputs
