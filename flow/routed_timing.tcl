source flow/common.tcl
source flow/route_report.tcl

set mode $::env(MODE)
set stage $::env(TIMING_STAGE)
load_stage $stage $timing_corners
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
require_constrained
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report $report_dir/routed_timing_$mode.rpt
with_output_to_variable paths {
  foreach scene [sta::scenes] {
    report_checks -scene [$scene name] -path_delay max -group_path_count $timing_paths -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
    report_checks -scene [$scene name] -path_delay min -group_path_count $timing_paths -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}
set channel [open $report w]
puts $channel $paths
close $channel
stage_summary routed_timing_$mode ""
