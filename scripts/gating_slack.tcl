# Worst setup and hold at the enable pins of the clock gates, in the sign-off
# run's own database, parasitics and constraints, one mode and corner a session.

foreach lib [split $::env(GATING_LIBS) "\n"] {
  read_liberty $lib
}
read_db $::env(GATING_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GATING_SPEF)] 1]
read_spef $::env(GATING_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc [split $::env(GATING_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(GATING_OUT) w]
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
puts $out "gates\t[llength $pins]"
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out "$check\tnone"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%.4f\t%s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
