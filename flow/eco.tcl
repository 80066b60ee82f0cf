source flow/common.tcl
source flow/route_report.tcl

load_stage 9_detail_route $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
set_dont_use $dont_use_cells
protect_pads
set_routing_layers -signal $signal_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_summary eco_before ""

proc failing_scenes {} {
  set failing {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
      lappend failing $name
    }
  }
  return $failing
}

set failing [failing_scenes]
set hot_spots [file exists flow/hot_spots.tcl]
if {[llength $failing] == 0 && !$hot_spots} {
  # Extraction has dropped the router's patches from this session, so the
  # routed database goes on unchanged.
  puts "eco: every mode meets setup and hold at both corners, no edit"
  foreach extension {odb def} {
    file copy -force $flow_dir/9_detail_route.$extension $flow_dir/10_eco.$extension
    file mtime $flow_dir/10_eco.$extension [clock seconds]
  }
  file copy -force $report_dir/detail_route_check.rpt $report_dir/eco_check.rpt
} else {
  # Timing is mended on the routed wires where an end still fails, and only
  # the nets that the repair touches are routed again.
  global_route -start_incremental
  if {[llength $failing] > 0} {
    puts "eco: timing fails in [join $failing {, }]"
    repair_timing -setup -repair_tns 100
    repair_timing -hold
  }

  # supply hot spots that the drop map names
  if {$hot_spots} {
    source flow/hot_spots.tcl
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $report_dir/eco_check.rpt
  check_antennas -report_file $report_dir/eco_antennas.rpt
  global_connect
  require_legal_macros
  require_connected_supplies
  save_stage 10_eco
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set violations [drc_count $report_dir/eco_check.rpt]

set clock_report_file $report_dir/clock_routed.txt
source flow/clock_report.tcl
stage_summary eco "drc=$violations"
