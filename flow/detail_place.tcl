source flow/common.tcl

load_stage 5_scan_stitch
read_mode_constraints func
set_dont_use $dont_use_cells
protect_pads

source flow/scan_enable_tree.tcl

# buffer trees for fan-out, slew and capacitance
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

source flow/spare_cells.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

require_legal_macros
require_connected_supplies
write_verilog $flow_dir/6_detail_place.v
save_stage 6_detail_place
