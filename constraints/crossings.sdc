# Each crossing is bounded by one period of the faster clock and has no hold
# check, because its synchronizer or handshake makes it safe at any phase.

# Gray pointers and flags from the link domain into the core-side synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_pins {*sync*.stage1*/D}]
set_false_path -hold -from [get_clocks link_clk] -to [get_pins {*sync*.stage1*/D}]

# read pointers, lane resets and enables from the core domain into the link-side synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {*sync*.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*sync*.stage1*/D}]

# SPI request toggle into its core-side synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_pins {*sync*.stage1*/D}]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_pins {*sync*.stage1*/D}]

# rst_n asserts asynchronously in every domain and is released through the reset synchronizers
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# A lane reset from the core clears the link-side reset synchronizer
# asynchronously, and the link domain leaves reset through that synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_reset_ctrl.lane_hold[*]*}] -to [get_clocks link_clk]
set_false_path -hold -from [get_cells {u_reset_ctrl.lane_hold[*]*}] -to [get_clocks link_clk]

# An SPI command and its data stay in their flops from the request toggle
# until the core has taken them, so the core reads them only when settled.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_spi_slave.command[*]* u_spi_slave.data_shift[*]*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_spi_slave.command[*]* u_spi_slave.data_shift[*]*}] -to [get_clocks core_clk]

# Read data is loaded in the core before the acknowledge toggles and is
# shifted out only after the eight dummy clocks of a read.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_spi_slave.read_data[*]*}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells {u_spi_slave.read_data[*]*}] -to [get_clocks spi_sclk]
