include = "signoff/ascolite.limits.toml"
design = "design.json"
# a flat 3 mm die with about 80,000 instances; every tool gets three times its time-out
patience = 3

[vars]
# the layout folder, which a check of an ECO trial may point elsewhere (-D flow=...)
flow = "build/flow"

[files]
synth = "build/flow/synth/ascolite.v"
odb = "$flow/final/ascolite_signoff.odb"
gds = "$flow/final/ascolite.gds"

# The kit's extra rules run on one core and add over an hour at this die
# size. A release of over 10,000 cells leaves them out too, so they are run
# once on the final GDS by make drc-extra, which sets this key to true in a
# copy of this file.
[decks]
extra_rules = false

# The layout flow and the project's own timer read the kit's released
# Liberty (revision 0.1.4); sign-off would otherwise take the flow platform's
# older copies of the cell and bank SRAM views, and read func setup 0.27 ns
# better than the flow.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "process_monitor"
lef = "views/process_monitor.lef"
lib = { slow = "views/process_monitor_slow.lib", typical = "views/process_monitor_typ.lib", fast = "views/process_monitor_fast.lib" }
model = ["rtl/process_monitor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture pulse: all former domains on core_clk
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[power]
workload = "test=virus"
# power is taken while the estimator pass runs, between the figures that the virus run prints
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# the oscillator of the process monitor goes straight to its pad
[[timing.analog_port]]
name = ["pmon_out"]
reason = "free-running oscillator of the process monitor, observed by the tester's counter; no clock times it"

# board loads of the outputs that the specification leaves open: the same 10 pF as the bus
[[timing.port]]
name = "out_clk"
modes = ["func", "mbist"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
load_ff = 10000

[[timing.port]]
name = "pmon_out"
load_ff = 10000
optional = true

# tester budgets at 40 ns, shift and capture
[[timing.port]]
name = "lane*"
modes = ["shift", "capture"]
input_ns = [10.0, 10.0]

# scan_en changes with the scan-ins, so the shift mode times its tree
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = "out_data*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "out_valid"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000
optional = true

[[timing.port]]
name = "out_clk"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000
optional = true

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000
optional = true

[[timing.port]]
name = "spi_mosi"
modes = ["capture"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["capture"]
input_ns = [10.0, 10.0]

# lockup latches between clock trees on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow"

[[mutants.keep]]
module = "process_monitor"
reason = "the oscillator model's delays are its function"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.rd_ptr_gray", "u_lane_rx*.frame_error_gray", "u_lane_rx*.overflow_gray", "u_lane_rx*.wr_ptr_gray", "u_spi_slave.acknowledge_toggle", "u_spi_slave.request_toggle"]
reason = "Gray-coded FIFO pointers and event counts, and the SPI request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.read_data"]
to = ["u_spi_slave.transmit_shift"]
reason = "read data held in the core domain until the acknowledge toggle, synchronized into the SPI clock, enables the load of the shift register at clock 16"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.command", "u_spi_slave.data_shift"]
reason = "a completed command and its data are held in flops that only rst_n clears; the core copies them when the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave.*"]
modes = ["func", "mbist"]
reason = "the SPI domain has no free-running clock, so rst_n clears its flops directly; spi_sclk is idle while rst_n is released, and the interface reference asks for no transfer during reset"

# the SPI entry above takes rst_n into the SPI domain, so it must stay ahead of this one
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_reset_ctrl.lane_hold"]
modes = ["func", "mbist"]
reason = "rst_n and the lane reset requests assert asynchronously and are released through two-flop reset synchronizers in the core and link clocks"

# The lane capture flops sit on their own short branch beside the link_clk pad,
# so that the lane inputs meet their pin budget in hold; they are clocked about
# 1.2 ns before the rest of the link domain on purpose.
[[timing.offset]]
name = ["u_lane_rx*.capture_*"]
reason = "lane capture flops on the short clock branch beside the link_clk pad, for the pin budget of the lane inputs"

# The board load of 10 pF lies beyond the output pads' own Liberty limits,
# while their delay tables reach it.
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso*/pad", "u_pad_pmon_out*/pad"]
reason = "output pads drive the 10 pF board load of the specification, which their delay tables cover beyond their Liberty limits"
