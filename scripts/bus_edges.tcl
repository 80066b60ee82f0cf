# Slack of both data edges at every bus port, in the sign-off run's own
# database, parasitics and constraints, one corner a session.

foreach lib [split $::env(BUS_LIBS) "\n"] {
  read_liberty $lib
}
read_db $::env(BUS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BUS_SPEF)] 1]
read_spef $::env(BUS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc [split $::env(BUS_SDC)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(BUS_OUT) w]
foreach port [get_ports $::env(BUS_PORTS)] {
  set name [get_full_name $port]
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "$name\t$check\t$edge\tnone"
      } else {
        puts $out [format "%s\t%s\t%s\t%.4f" $name $check $edge [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $out
