source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
if {![info exists corner_libs($corner)]} {
  stage_fail "port slack: no Liberty set for corner $corner"
}
if {![file isfile $spef]} {
  stage_fail "port slack: no parasitics $spef"
}
if {![file isfile constraints/$mode.sdc]} {
  stage_fail "port slack: no constraints for mode $mode"
}
set final_odb $flow_dir/final/${design_top}_signoff.odb
if {![file isfile $final_odb]} {
  stage_fail "port slack: no final database $final_odb"
}

# final database and the sign-off parasitics of one corner
read_libraries $corner
read_db $final_odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

set lane_ports [get_ports {lane*_data[*] lane*_frame}]
set bus_ports [get_ports {out_data[*] out_valid}]
if {[llength $lane_ports] == 0 || [llength $bus_ports] == 0} {
  stage_fail "port slack: lane or output bus ports not found"
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc box_center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Manhattan distance from the core-side pin of a port's pad to a register pin
proc pad_distance {port pad_pin register_pin} {
  if {[get_property $register_pin is_port]} {
    return "-"
  }
  set pad [box_center [[[pad_for_port $port] findITerm $pad_pin] getBBox]]
  set register [box_center [[sta::sta_to_db_pin $register_pin] getBBox]]
  return [format "%.1f" [expr {abs([lindex $pad 0] - [lindex $register 0]) + abs([lindex $pad 1] - [lindex $register 1])}]]
}

# A lane port reaches its capture flop and, on a scan-in, the first flop of
# a chain through its SCD pin. Both are reported, as kinds capture and scan,
# because the scan path is the worse one in the functional modes.
proc path_line {direction port check kind path} {
  if {$path eq {}} {
    return "$direction $port $check $kind none"
  }
  set slack [get_property $path slack]
  if {$direction eq "input"} {
    set clock [get_property [get_property $path startpoint_clock] full_name]
    set register_pin [get_property $path endpoint]
    set distance [pad_distance $port p2c $register_pin]
  } else {
    set clock [get_property [get_property $path endpoint_clock] full_name]
    set register_pin [get_property $path startpoint]
    set distance [pad_distance $port c2p $register_pin]
  }
  return [format "%s %s %s %s %.4f %s %s %s" $direction $port $check $kind $slack $clock [get_full_name $register_pin] $distance]
}

set lines {}
foreach {check side} {setup max hold min} {
  foreach port [port_names $lane_ports] {
    set worst(capture) {}
    set worst(scan) {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $side \
                    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      set kind [expr {[string match */SCD [get_full_name [get_property $path endpoint]]] ? "scan" : "capture"}]
      if {$worst($kind) eq {} || [get_property $path slack] < [get_property $worst($kind) slack]} {
        set worst($kind) $path
      }
    }
    foreach kind {capture scan} {
      lappend lines [path_line input $port $check $kind $worst($kind)]
    }
  }
  foreach port [port_names $bus_ports] {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    lappend lines [path_line output $port $check launch [lindex $paths 0]]
  }
}

set channel [open $::env(REPORT).partial w]
puts $channel "run mode=$mode corner=$corner database=$final_odb parasitics=$spef"
foreach line $lines {
  puts $channel $line
}
close $channel
file rename -force $::env(REPORT).partial $::env(REPORT)
