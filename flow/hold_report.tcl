# Endpoints below the hold margin at the fast corner, grouped by kind, with
# the library's hold requirement, the clock skew and the data slew. Sourced by
# flow/hold_endpoints.tcl on a saved database and by the clock-tree and
# global-route stages around their own hold repair, on the parasitics that
# each of them times with.

# fast scene of each mode, from the scenes that are loaded
proc hold_fast_scenes {} {
  global all_modes
  set first_mode [lindex $all_modes 0]
  set scene_names {}
  foreach scene [sta::scenes] {
    lappend scene_names [$scene name]
  }
  set map {}
  foreach mode $all_modes {
    foreach name [list ${mode}_fast [expr {$mode eq $first_mode ? "fast" : ""}]] {
      if {![dict exists $map $mode] && [lsearch -exact $scene_names $name] >= 0} {
        dict set map $mode $name
      }
    }
    if {![dict exists $map $mode]} {
      stage_fail "no fast scene for mode $mode"
    }
  }
  return $map
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc json_string {text} {
  return [string map [list "\\\\" "\\" "\\\"" "\""] $text]
}

# The JSON report of report_checks is read line by line. A line of any
# other shape stops the script, so a change of the format is never read as
# an empty list.
proc read_checks {text} {
  set checks {}
  set check {}
  set point {}
  set array ""
  set points {}
  set started 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$line eq "\{\"checks\": \["} {
      set started 1
    } elseif {!$started} {
      continue
    } elseif {[regexp {^"(\w+)": \[$} $line -> key]} {
      set array $key
      set points {}
    } elseif {[regexp {^\],?$} $line]} {
      if {$array ne ""} {
        dict set check $array $points
        set array ""
      }
    } elseif {$line eq "\{"} {
      if {$array ne ""} {
        set point {}
      } else {
        set check {}
      }
    } elseif {[regexp {^\},?$} $line]} {
      if {$array ne ""} {
        lappend points $point
      } elseif {[dict size $check] > 0} {
        lappend checks $check
        set check {}
      }
    } elseif {[regexp {^"(\w+)": "(.*)",?$} $line -> key value]} {
      set value [json_string $value]
      if {$array ne ""} {
        dict set point $key $value
      } else {
        dict set check $key $value
      }
    } elseif {[regexp {^"(\w+)": ([-+0-9.eE]+),?$} $line -> key value]} {
      if {$array ne ""} {
        dict set point $key $value
      } else {
        dict set check $key $value
      }
    } else {
      stage_fail "unparsed line in the path report: $line"
    }
  }
  if {!$started} {
    stage_fail "the path report holds no list of checks"
  }
  return $checks
}

# SRAM pins by function, flops by the pin that is checked
proc endpoint_kind {pin_name} {
  global lane_sram bank_sram
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    stage_fail "no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return output_port
  }
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set port [[$iterm getMTerm] getName]
  if {$master_name eq $lane_sram || $master_name eq $bank_sram} {
    set memory [expr {$master_name eq $lane_sram ? "lane_sram" : "bank_sram"}]
    if {[string match *_BIST_* $port]} {
      return $memory.bist
    }
    foreach {pattern function} {*_ADDR* address *_DIN* write_data *_BM* bit_mask *_WEN write_enable
                                *_REN read_enable *_MEN memory_enable} {
      if {[string match $pattern $port]} {
        return $memory.$function
      }
    }
    return $memory.other
  }
  if {[$master isSequential]} {
    foreach {pattern function} {D data SCD scan_data SCE scan_enable RESET_B reset} {
      if {$port eq $pattern} {
        return flop.$function
      }
    }
    return flop.other
  }
  return other
}

proc last_point {check array} {
  if {![dict exists $check $array]} {
    return {}
  }
  return [lindex [dict get $check $array] end]
}

# Cells that the ECO put on a path are found by walking back from every load
# pin of the path to the driver that it had before. Every cell on the way
# must be a buffer or delay cell with one input.
proc added_cells {path_pins} {
  set count 0
  set previous ""
  foreach name $path_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set previous $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$previous eq "" || $iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
      set previous $name
      continue
    }
    set driver_name [lindex [split $previous /] 0]
    set load $iterm
    for {set step 0} {1} {incr step} {
      if {$step > 200} {
        stage_fail "no way back from $name to $previous"
      }
      set net [$load getNet]
      if {$net eq "NULL"} {
        stage_fail "load pin $name is unconnected"
      }
      if {[llength [$net getBTerms]] > 0 && [string first / $previous] < 0} {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        if {[llength [$net getBTerms]] > 0 && [string first / $previous] < 0} {
          break
        }
        stage_fail "net [$net getName] has no driver"
      }
      set cell [$driver getInst]
      set cell_pin [get_full_name [sta::db_to_sta_pin $driver]]
      if {[lindex [split $cell_pin /] 0] eq $driver_name} {
        break
      }
      set inputs {}
      foreach other [$cell getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        stage_fail "cell [$cell getName] on the path to $name was not on it before and is no buffer"
      }
      incr count
      set load [lindex $inputs 0]
    }
    set previous $name
  }
  return $count
}

proc compare_rows {a b} {
  set order [string compare [lindex $a 1] [lindex $b 1]]
  if {$order != 0} {
    return $order
  }
  return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}]
}

# Writes the report. With before_report empty it lists the endpoints below
# margin; otherwise it times the endpoints of that earlier report again and
# counts the cells added on each path since. Returns the number of endpoints.
proc hold_endpoint_report {report database corners hold_margin before_report} {
  global all_modes
  array set mode_scene [hold_fast_scenes]
  # endpoints short of the margin
  set rows {}
  set paths {}
  if {$before_report eq ""} {
    foreach mode $all_modes {
      set scene $mode_scene($mode)
      with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 100000 \
          -endpoint_path_count 1 -format json -fields {slew} -digits 4
      }
      foreach check [read_checks $text] {
        set slack [expr {[dict get $check slack] * 1e9}]
        if {$slack >= $hold_margin} {
          continue
        }
        set endpoint [dict get $check endpoint]
        set data [last_point $check source_path]
        set capture [last_point $check target_clock_path]
        set launch [last_point $check source_clock_path]
        set capture_clock -
        set clock_slew -
        set launch_clock -
        set skew -
        if {[llength $capture] > 0} {
          set capture_clock [ns [dict get $capture arrival]]
          set clock_slew [ns [dict get $capture slew]]
        }
        if {[llength $launch] > 0 && [dict get $launch instance] ne ""} {
          set launch_clock [ns [dict get $launch arrival]]
        }
        if {$capture_clock ne "-" && $launch_clock ne "-"} {
          set skew [format %.3f [expr {$capture_clock - $launch_clock}]]
        }
        set crpr -
        if {[dict exists $check crpr]} {
          set crpr [ns [dict get $check crpr]]
        }
        set data_delay -
        if {$launch_clock ne "-"} {
          set data_delay [format %.3f [expr {[ns [dict get $check data_arrival_time]] - $launch_clock}]]
        }
        set pins {}
        foreach point [dict get $check source_path] {
          lappend pins [dict get $point pin]
        }
        lappend rows [list $mode [endpoint_kind $endpoint] [format %.3f $slack] [ns [expr {-[dict get $check margin]}]] \
          [ns [dict get $data slew]] $clock_slew $capture_clock $launch_clock $skew $crpr $data_delay - - \
          $endpoint [dict get $check startpoint]]
        lappend paths [list $mode $endpoint $pins]
      }
    }
  } else {
    # the endpoints of an earlier report, timed again on this database
    if {![file exists $before_report]} {
      stage_fail "no report $before_report"
    }
    set channel [open $before_report r]
    set before_rows {}
    array set before_path {}
    foreach line [split [read $channel] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "endpoint"} {
        lappend before_rows [lrange $words 1 end]
      } elseif {[lindex $words 0] eq "path"} {
        set before_path([lindex $words 1],[lindex $words 2]) [lrange $words 3 end]
      }
    }
    close $channel
    foreach row $before_rows {
      lassign $row mode kind slack hold data_slew clock_slew capture_clock launch_clock skew crpr data_delay \
        added slack_after endpoint startpoint
      set pin [sta::find_pin $endpoint]
      if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $endpoint]
      }
      if {[llength $pin] == 0} {
        stage_fail "endpoint $endpoint of $before_report is not in $database"
      }
      set ends [find_timing_paths -to $pin -path_delay min -scenes $mode_scene($mode) -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        stage_fail "no hold path to $endpoint in mode $mode"
      }
      set slack_after [format %.3f [get_property [lindex $ends 0] slack]]
      set added [added_cells $before_path($mode,$endpoint)]
      lappend rows [list $mode $kind $slack $hold $data_slew $clock_slew $capture_clock $launch_clock $skew $crpr \
        $data_delay $added $slack_after $endpoint $startpoint]
      lappend paths [list $mode $endpoint $before_path($mode,$endpoint)]
    }
    if {[llength $rows] == 0} {
      stage_fail "no endpoints in $before_report"
    }
  }

  set rows [lsort -command compare_rows $rows]

  # report
  set channel [open $report w]
  puts $channel "# hold below $hold_margin ns at the fast corner, database $database, corners loaded: $corners"
  puts $channel "# times in ns: hold is the library check at the endpoint, skew the capture minus the launch clock,"
  puts $channel "# data_delay the data arrival minus the launch clock, added the cells that a later database has on the path"
  set columns {mode kind slack hold data_slew clock_slew capture_clk launch_clk skew crpr data_delay added slack_after endpoint startpoint}
  puts $channel "# [join $columns { }]"
  foreach row $rows {
    puts $channel "endpoint [join $row { }]"
  }

  # by kind, each endpoint once with its worst mode
  array set group {}
  array set worst {}
  foreach row $rows {
    set endpoint [lindex $row 13]
    if {![info exists worst($endpoint)] || [lindex $row 2] < [lindex $worst($endpoint) 2]} {
      set worst($endpoint) $row
    }
  }
  foreach endpoint [array names worst] {
    lappend group([lindex $worst($endpoint) 1]) $worst($endpoint)
  }
  puts $channel ""
  puts $channel "# kind endpoints worst_slack hold_min hold_max skew_min skew_max data_slew_max added"
  foreach kind [lsort [array names group]] {
    set members $group($kind)
    set column_values {}
    foreach index {2 3 8 4 11} {
      set values {}
      foreach row $members {
        if {[lindex $row $index] ni {- ""}} {
          lappend values [lindex $row $index]
        }
      }
      lappend column_values $values
    }
    lassign $column_values slacks holds skews slews added
    set skew_min -
    set skew_max -
    if {[llength $skews] > 0} {
      set skew_min [tcl::mathfunc::min {*}$skews]
      set skew_max [tcl::mathfunc::max {*}$skews]
    }
    set added_total -
    if {[llength $added] > 0} {
      set added_total [tcl::mathop::+ {*}$added]
    }
    puts $channel [format "kind %s %d %s %s %s %s %s %s %s" $kind [llength $members] [tcl::mathfunc::min {*}$slacks] \
      [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds] $skew_min $skew_max [tcl::mathfunc::max {*}$slews] $added_total]
  }

  puts $channel ""
  foreach entry $paths {
    lassign $entry mode endpoint pins
    puts $channel "path $mode $endpoint [join $pins { }]"
  }
  close $channel
  puts "hold endpoints: [array size worst] endpoints below $hold_margin ns ([llength $rows] with their modes) in [llength [array names group]] kinds, report $report"
  return [array size worst]
}

# A stage's hold repair, with the endpoints below the stage's margin listed
# before it and timed again after it, in reports/hold_<stage>_before.txt and
# reports/hold_<stage>.txt, and the cells that it added counted.
proc hold_repair_with_report {stage parasitics} {
  global report_dir timing_corners
  set margin [stage_hold_margin $stage]
  set before $report_dir/hold_${stage}_before.txt
  set after $report_dir/hold_${stage}.txt
  set cells_before [llength [[ord::get_db_block] getInsts]]
  set count [hold_endpoint_report $before "stage $stage before hold repair, $parasitics" $timing_corners $margin ""]
  repair_timing -hold -hold_margin $margin
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  if {$count > 0} {
    hold_endpoint_report $after "stage $stage after hold repair, $parasitics" $timing_corners $margin $before
  } else {
    file copy -force $before $after
  }
  puts "hold repair $stage: margin $margin ns, $count endpoints below it, $added cells added"
}

# margin of a stage's hold repair: its entry in stage_hold_margins, else the
# routed margin
proc stage_hold_margin {stage} {
  global hold_margin stage_hold_margins
  if {[info exists stage_hold_margins] && [dict exists $stage_hold_margins $stage]} {
    return [dict get $stage_hold_margins $stage]
  }
  return $hold_margin
}
