set core_period 10.0
set test_clocking 0

source constraints/clocks.sdc
source constraints/lanes.sdc
source constraints/output_bus.sdc
source constraints/spi.sdc
source constraints/crossings.sdc

# functional operation: no test clocks, no scan, no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en low the scan data pins carry nothing, and their paths join
# unrelated clocks through the chains and lockup latches, so they are bounded
# like crossings. The pins exist only once the flops are swapped for scan
# flops, after synthesis.
set scan_data_pins [get_pins -quiet {*/SCD}]
if {[llength $scan_data_pins] > 0} {
  set_max_delay 10.0 -ignore_clock_latency -to $scan_data_pins
  set_false_path -hold -to $scan_data_pins
}

# memory BIST is idle in functional operation, so every SRAM port runs from its functional pins
set_case_analysis 0 [get_pins {*/A_BIST_EN */B_BIST_EN}]
