# Each crossing is bounded by one period of the faster clock and has no hold
# check, because its synchronizer or handshake makes it safe at any phase.

# Gray pointers and flags from the link domain into the core-side synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_pins {*stage1*/D}]
set_false_path -hold -from [get_clocks link_clk] -to [get_pins {*stage1*/D}]

# read pointers, lane resets and enables from the core domain into the link-side synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {*stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*stage1*/D}]

# SPI request toggle into its core-side synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_pins {*stage1*/D}]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_pins {*stage1*/D}]

# rst_n asserts asynchronously in every domain and is released through the reset synchronizers
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
