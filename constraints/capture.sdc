set core_period 40.0
set test_clocking 1

source constraints/clocks.sdc

# The capture pulse runs the former link, SPI and core domains on core_clk, so
# every path between them is timed here. The tester applies inputs 10 ns after
# the edge and strobes outputs 10 ns before the next, as in shift.
set tester_inputs [get_ports {lane0_data[*] lane1_data[*] lane2_data[*] lane3_data[*] lane0_frame lane1_frame lane2_frame lane3_frame spi_mosi spi_cs_n}]
set tester_outputs [get_ports {out_data[*] out_valid out_clk spi_miso}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# the tester holds test_mode high for the capture pulse
set_case_analysis 1 [get_ports test_mode]

# the tester holds scan_en low for the capture pulse
set_case_analysis 0 [get_ports scan_en]

# the tester holds reset inactive during capture
set_case_analysis 1 [get_ports rst_n]

# the test clock mux takes core_clk, and the tester holds the link and SPI clocks low
set_case_analysis 0 [get_ports link_clk]
set_case_analysis 0 [get_ports spi_sclk]
