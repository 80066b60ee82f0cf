# core_period and test_clocking are set by the mode file

create_clock -name core_clk -period $core_period [get_ports core_clk]

# In test mode the clock muxes give the link and SPI domains core_clk, so
# these clocks exist only in the functional modes.
if {!$test_clocking} {
  create_clock -name link_clk -period 10.0 [get_ports link_clk]
  create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

  # the board captures out_data on the forwarded copy of core_clk at the out_clk pad
  create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]
