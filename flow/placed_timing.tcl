source flow/common.tcl

set mode $::env(MODE)
load_stage 6_detail_place
read_mode_constraints $mode
require_constrained
estimate_parasitics -placement

set report $report_dir/placed_timing_$mode.rpt
report_checks -path_delay max -group_path_count $timing_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set total_negative [sta::total_negative_slack_cmd max]
set summary [format "placed_timing mode=%s setup=%.3f wns=%.3f tns=%.3f hold=%.3f" $mode \
  [expr {$setup_slack * 1e9}] [expr {min(0.0, $setup_slack) * 1e9}] [expr {$total_negative * 1e9}] [expr {$hold_slack * 1e9}]]
puts $summary
set channel [open $report_dir/placed_timing_$mode.txt w]
puts $channel $summary
close $channel
if {$setup_slack * 1e9 < $target_slack} {
  stage_fail [format "worst setup slack %.3f ns in mode %s misses %.1f ns" [expr {$setup_slack * 1e9}] $mode $target_slack]
}
