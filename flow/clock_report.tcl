# Sourced by a stage once clocks are propagated. Writes insertion and skew per
# clock at each corner, and the spread of the registers behind each port
# budget around their own mean.

if {![info exists clock_report_file]} {
  set clock_report_file $report_dir/clock_tree.txt
}
set scenes [lmap scene [sta::scenes] {expr {[$scene name] in $timing_corners ? $scene : [continue]}}]

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  return [list $mean $worst [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_pins -of_objects $cell -filter "is_clock == 1"]
}

set channel [open $clock_report_file w]
puts $channel [format "%-12s %-14s %8s %8s %8s %8s %7s" clock scene min_ns mean_ns max_ns skew_ns sinks]

# Insertion and skew per clock at the register clock pins, with the lane
# capture cluster apart from the rest of link_clk. Each arrival is taken
# midway between its early and late derated values, as sign-off takes the
# clock arrival. SRAM clock pins are left out, because the tree clocks them
# early by the macros' own insertion.
set capture_cells [get_cells -of_objects [get_nets link_capture_clk_*]]
set capture_pins [get_pins -of_objects $capture_cells -filter "is_clock == 1"]
set capture_names [lmap pin $capture_pins {get_full_name $pin}]
set groups {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  lappend groups $name $name $pins
  if {$name eq "link_clk"} {
    set others [lmap pin $pins {expr {[get_full_name $pin] in $capture_names ? [continue] : $pin}}]
    lappend groups lane_capture link_clk $capture_pins link_other link_clk $others
  }
}
foreach {group name pins} $groups {
  foreach scene $scenes {
    set middle {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene $name]
      if {$arrival ne ""} {
        lappend middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
    }
    if {[llength $middle] == 0} {
      continue
    }
    lassign [spread $middle] mean worst low high
    puts $channel [format "%-12s %-14s %8.3f %8.3f %8.3f %8.3f %7d" $group [$scene name] $low $mean $high [expr {$high - $low}] [llength $middle]]
  }
}

# registers behind each port budget
proc port_registers {ports direction} {
  set found {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port] || [get_property $end lib_pin_name] in {SCD SCE}} {
        continue
      }
      foreach pin [register_clock_pin $end] {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $found]
}

puts $channel ""
puts $channel [format "%-12s %-14s %6s %8s %10s" budget scene pins mean_ns spread_ns]
set budgets {
  lanes {lane*_data[*] lane*_frame} in
  output_bus {out_data[*] out_valid} out
  spi_in {spi_mosi spi_cs_n} in
  spi_out {spi_miso} out
}
foreach {budget ports direction} $budgets {
  set pins [port_registers $ports $direction]
  foreach scene $scenes {
    set middle {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
    }
    if {[llength $middle] == 0} {
      puts $channel [format "%-12s %-14s %6d %8s %10s" $budget [$scene name] 0 - -]
      continue
    }
    lassign [spread $middle] mean worst
    puts $channel [format "%-12s %-14s %6d %8.3f %10.3f" $budget [$scene name] [llength $middle] $mean $worst]
  }
}
# Test-mode balance: in capture mode the link and SPI registers run on
# core_clk through the muxes' test inputs, and are compared with the core
# registers' mean arrival.
set scene_names [lmap scene [sta::scenes] {$scene name}]
puts $channel ""
puts $channel [format "%-12s %-14s %8s %10s" test_tree scene mean_ns offset_ns]
foreach corner $timing_corners {
  set scene capture_$corner
  if {$scene ni $scene_names} {
    continue
  }
  set means {}
  foreach {group name pins} $groups {
    if {$group ni {core_clk link_clk spi_sclk}} {
      continue
    }
    set middle {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene core_clk]
      if {$arrival ne ""} {
        lappend middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
    }
    if {[llength $middle] == 0} {
      puts $channel [format "%-12s %-14s %8s %10s" $group $scene - -]
      continue
    }
    dict set means $group [lindex [spread $middle] 0]
  }
  foreach group [dict keys $means] {
    set offset [expr {[dict exists $means core_clk] ? [format %10.3f [expr {[dict get $means $group] - [dict get $means core_clk]}]] : "-"}]
    puts $channel [format "%-12s %-14s %8.3f %10s" $group $scene [dict get $means $group] $offset]
  }
}

# Scan-enable tree at the slow corner in the shift mode, where the tester's
# scan_en is timed like a scan-in: insertion from the port to every scan
# flop's SCE pin, and the slowest edge there.
if {"shift_slow" in $scene_names} {
  set port_arrival [clock_arrival [get_ports scan_en] shift_slow core_clk]
  set delays {}
  set worst_slew 0.0
  foreach pin [get_pins -hierarchical */SCE] {
    set arrival [clock_arrival $pin shift_slow core_clk]
    if {$arrival eq ""} {
      continue
    }
    lappend delays [expr {[lindex $arrival 1] - [lindex $port_arrival 1]}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts $channel ""
  if {$port_arrival eq "" || [llength $delays] == 0} {
    puts $channel "scan_enable  shift_slow     no timed SCE pin"
  } else {
    puts $channel [format "%-12s %-14s %6s %8s %8s %8s" scan_enable scene pins min_ns max_ns slew_ns]
    puts $channel [format "%-12s %-14s %6d %8.3f %8.3f %8.3f" scan_enable shift_slow [llength $delays] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $worst_slew]
  }
}

close $channel

set channel [open $clock_report_file r]
puts -nonewline [read $channel]
close $channel
