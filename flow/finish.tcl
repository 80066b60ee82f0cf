source flow/common.tcl

load_stage 10_eco $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners

# Plain fill: the decap stands beside the logic that draws the current,
# placed before detailed routing.
filler_placement $filler_cells
global_connect
check_placement -verbose
require_connected_supplies

save_stage 11_finish
