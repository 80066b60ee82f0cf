source flow/common.tcl

# setup and hold of one mode at one corner from a given SPEF, to compare the
# layout with and without fill; the constraints carry the 5% derate
set mode $::env(MODE)
set corner $::env(CORNER)
read_libraries $corner
read_verilog $flow_dir/final/$design_top.v
link_design $design_top
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[llength [all_clocks]] == 0} {
  puts "fill timing: no clock in mode $mode"
  exit 1
}

set channel [open $::env(REPORT) w]
puts $channel "$mode $corner setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]"
close $channel
