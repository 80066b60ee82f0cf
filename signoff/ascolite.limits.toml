kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
# 2% at 1.25 times power-virus power; static drop scales with current
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5 is held by the two goals on the signal wire
# lengths below. The routing check's top_layer counts port pins too, and a
# port of this chip is its pad's bond-pad pin on TopMetal2, so it is not used.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks; the first entry that matches binds
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 100
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# lanes, to link_clk at its pad
[[timing.port]]
name = "lane*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
against = "pin"

# output bus, to out_clk at its pad
[[timing.port]]
name = "out_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# spi, to spi_sclk at its pad
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 50.0]
against = "pin"

# sustained singles rate through merge and window, four lanes at line rate
[[goal]]
figure = "bench_singles_msps"
min = 50.0

# no signal or clock wire on the top metals
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0.0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0.0

# outline at RTL freeze: 53% starting utilization, square core of 2,304 um,
# die of 3,065 um
[[goal]]
figure = "die_area_um2"
max = 9394225.0
