source flow/common.tcl

# The layout flow never times the typical corner, so its Liberty set is
# added here, with the same kit views as the other two.
set corner_libs(typ) [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $pdk/sg13g2_sram/lib/${lane_sram}_typ_1p20V_25C.lib \
  $pdk/sg13g2_sram/lib/${bank_sram}_typ_1p20V_25C.lib \
  views/process_monitor_typ.lib]

set mode $::env(MODE)
set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
  stage_fail "timer paths: no Liberty set for corner $corner"
}
read_libraries $corner
read_verilog $flow_dir/final/$design_top.v
link_design $design_top
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stage_fail "timer paths: no clock in mode $mode"
}
read_spef $::env(SPEF)
report_parasitic_annotation

# worst path of every group, smallest slack first
set channel [open $::env(REPORT).partial w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stage_fail "timer paths: no $check path in mode $mode at corner $corner"
  }
  set worst [lindex $paths 0]
  puts $channel [format "%s %.4f %s %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $channel
file rename -force $::env(REPORT).partial $::env(REPORT)
