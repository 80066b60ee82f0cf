source flow/common.tcl
source flow/route_report.tcl

load_stage 8_global_route $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
protect_pads

source flow/decap.tcl

set_routing_layers -signal $signal_layers
detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/detail_route_check.rpt
set violations [drc_count $report_dir/detail_route_check.rpt]
check_antennas -report_file $report_dir/detail_route_antennas.rpt
global_connect

# Extraction drops the router's patches, so the stage is saved first.
save_stage 9_detail_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_summary detail_route "drc=$violations"
