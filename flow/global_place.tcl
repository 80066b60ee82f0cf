source flow/common.tcl

load_stage 3_scan_swap
read_mode_constraints func
set_dont_use $dont_use_cells

# Target density from the rows left between macros and halos: the cells as
# they grow through repair, clock tree and hold repair, plus headroom for the
# decap and spare cells that join them later.
set row_area 0.0
foreach row [[block_of] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst [[block_of] getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set place_density [expr {ceil(100 * ($cell_area * $place_growth / $row_area + $place_headroom)) / 100.0}]
puts [format "global place: cells %.0f um2, rows %.0f um2, final utilization %.3f, density %.2f" \
  $cell_area $row_area [expr {$cell_area * $place_growth / $row_area}] $place_density]
global_placement -density $place_density -timing_driven -skip_io

require_legal_macros
require_connected_supplies 0
save_stage 4_global_place
