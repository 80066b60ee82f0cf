# The bus's place in the receiver's window. Sign-off times the bus at 50% of
# the pad swing; the receiver switches anywhere between VIL and VIH, and an
# output that switches with the rest of its supply pair is pushed out. Both
# come from the pad decks in views/, so the window here is the one that the
# receiver check judges, read on the flow's own parasitics.

proc read_tsv {path} {
  if {[catch {open $path} handle]} {
    stage_fail "cannot read $path"
  }
  set header {}
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      stage_fail "$path: unparsed line '$line'"
    }
    set row {}
    foreach name $header value $fields {
      dict set row $name $value
    }
    lappend rows $row
  }
  close $handle
  if {[llength $rows] == 0} {
    stage_fail "$path: no rows"
  }
  return $rows
}

# crossing of each receiver level against the 50% crossing: cell,corner,edge -> {vil vih}
proc read_crossings {path} {
  set offsets {}
  foreach row [read_tsv $path] {
    foreach column {cell corner edge delay_50 delay_vil delay_vih} {
      if {![dict exists $row $column]} {
        stage_fail "$path: no column $column"
      }
    }
    set middle [dict get $row delay_50]
    dict set offsets [join [list [dict get $row cell] [dict get $row corner] [dict get $row edge]] ,] \
      [list [expr {[dict get $row delay_vil] - $middle}] [expr {[dict get $row delay_vih] - $middle}]]
  }
  return $offsets
}

# push-out when the whole pair switches: corner,cell,edge,level -> ns
proc read_pushout {path} {
  set pushout {}
  foreach row [read_tsv $path] {
    foreach column {corner cell edge level_v pushout_ns} {
      if {![dict exists $row $column]} {
        stage_fail "$path: no column $column"
      }
    }
    set key [join [list [dict get $row corner] [dict get $row cell] [dict get $row edge] \
      [format %.2f [dict get $row level_v]]] ,]
    dict set pushout $key [expr {max(0.0, [dict get $row pushout_ns])}]
  }
  return $pushout
}

proc table_value {table key path} {
  if {![dict exists $table $key]} {
    stage_fail "$path has no row for $key"
  }
  return [dict get $table $key]
}

proc path_slack {scene port edge side} {
  set paths [find_timing_paths -scene $scene -${edge}_to [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    stage_fail "no $side path to the $edge edge of $port in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup and hold at the receiver's levels in one scene, with the bit
# that sets each. The flow's modes leave the bus's hold to this window, so
# its false path is lifted while the window is read.
proc bus_window {scene} {
  global bus_pad_ports bus_crossings bus_pushout bus_receiver_vil bus_receiver_vih
  set offsets [read_crossings $bus_crossings]
  set pushout [read_pushout $bus_pushout]
  set corner [scene_corner $scene]
  set clock_cell [[[pad_for_port out_clk] getMaster] getName]
  lassign [table_value $offsets "$clock_cell,$corner,rise" $bus_crossings] clock_vil clock_vih
  set clock_early [expr {min($clock_vil, $clock_vih)}]
  set clock_late [expr {max($clock_vil, $clock_vih)}]
  set late_level [expr {$clock_vih >= $clock_vil ? $bus_receiver_vih : $bus_receiver_vil}]
  set clock_push [table_value $pushout [format "%s,%s,rise,%.2f" $corner $clock_cell $late_level] $bus_pushout]

  set_mode [scene_mode $scene]
  unset_path_exceptions -hold -to [get_ports $bus_pad_ports]
  set setup {1e9 {}}
  set hold {1e9 {}}
  foreach port $bus_pad_ports {
    set cell [[[pad_for_port $port] getMaster] getName]
    foreach edge {rise fall} {
      lassign [table_value $offsets "$cell,$corner,$edge" $bus_crossings] vil vih
      if {$edge eq "rise"} {
        set far $vih
        set near $vil
        set far_level $bus_receiver_vih
      } else {
        set far $vil
        set near $vih
        set far_level $bus_receiver_vil
      }
      set push [table_value $pushout [format "%s,%s,%s,%.2f" $corner $cell $edge $far_level] $bus_pushout]
      set value [expr {[path_slack $scene $port $edge max] - ($far - $clock_early) - $push}]
      if {$value < [lindex $setup 0]} {
        set setup [list $value "$port $edge"]
      }
      set value [expr {[path_slack $scene $port $edge min] - ($clock_late - $near) - $clock_push}]
      if {$value < [lindex $hold 0]} {
        set hold [list $value "$port $edge"]
      }
    }
  }
  set_false_path -hold -to [get_ports $bus_pad_ports]
  return [list $setup $hold]
}

proc scene_corner {scene} {
  return [lindex [split $scene _] end]
}

proc scene_mode {scene} {
  global all_modes
  set parts [split $scene _]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : [lindex $all_modes 0]}]
}

# delay of the bus chains at a corner against the slow corner, median over the bits
proc chain_ratio {scene} {
  global bus_pad_ports
  set ratios {}
  foreach port $bus_pad_ports {
    set cells [bus_chain $port]
    set first "[[lindex $cells 0] getName]/A"
    set last "[[lindex $cells end] getName]/X"
    set delays {}
    foreach corner_scene [list slow $scene] {
      set start [pin_late_rise $first $corner_scene]
      set end [pin_late_rise $last $corner_scene]
      lappend delays [expr {$end - $start}]
    }
    if {[lindex $delays 0] <= 0} {
      stage_fail "no delay through the chain of $port at slow"
    }
    lappend ratios [expr {[lindex $delays 1] / [lindex $delays 0]}]
  }
  set ratios [lsort -real $ratios]
  return [lindex $ratios [expr {[llength $ratios] / 2}]]
}

proc pin_late_rise {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 [get_pins $pin]
  }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    stage_fail "no rising arrival at $pin in $scene"
  }
  return $late
}

# The common delay that centres the bus: every chain moves by the same slow
# delay, which moves each scene's window by that delay times the scene's
# chain ratio. The move that gives the largest of the smallest margins wins.
proc bus_centre {label} {
  global bus_window_scenes
  set windows {}
  foreach scene $bus_window_scenes {
    lassign [bus_window $scene] setup hold
    set ratio [expr {$scene eq "slow" ? 1.0 : [chain_ratio $scene]}]
    lappend windows [list $scene [lindex $setup 0] [lindex $hold 0] $ratio]
    puts [format "%s: bus at the receiver in %s: setup %.3f ns (%s), hold %.3f ns (%s), chain ratio %.3f" \
      $label $scene [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1] $ratio]
  }
  set best_shift 0.0
  set best_margin -1e9
  for {set step -2000} {$step <= 2000} {incr step} {
    set shift [expr {$step / 1000.0}]
    set margin 1e9
    foreach window $windows {
      lassign $window scene setup hold ratio
      set margin [expr {min($margin, $setup - $ratio * $shift, $hold + $ratio * $shift)}]
    }
    if {$margin > $best_margin + 1e-6} {
      set best_margin $margin
      set best_shift $shift
    }
  }
  puts [format "%s: bus moved %+.3f ns at slow to centre it, least margin %.3f ns" $label $best_shift $best_margin]
  return $best_shift
}
