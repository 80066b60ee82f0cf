source flow/common.tcl
source flow/hold_report.tcl
source flow/route_report.tcl

load_stage 7_clock_tree $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
set_dont_use $dont_use_cells
protect_pads

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $report_dir/congestion_global_route.rpt -verbose
estimate_parasitics -global_routing
stage_summary global_route_before_repair ""

# Repair on global routes keeps the Liberty's limits on every net. Power is
# then recovered from paths with slack to spare, the nets of paths near the
# worst one get the slew margin, and setup and hold are repaired (see the
# settings).
repair_design
if {$recover_power_percent > 0} {
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_setup_margin
  stage_summary global_route_recovered ""
}
repair_slew_near_worst
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
hold_repair_with_report global_route "global-route parasitics"
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
stage_summary global_route ""
require_legal_macros
require_connected_supplies
save_stage 8_global_route
