source flow/common.tcl

load_stage 3_scan_swap
read_mode_constraints func
set_dont_use $dont_use_cells

global_placement -density $place_density -timing_driven -skip_io

require_legal_macros
require_connected_supplies 0
save_stage 4_global_place
