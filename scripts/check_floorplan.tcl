source flow/common.tcl

read_libraries slow
read_def $::env(CHECK_DEF)
set block [block_of]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "check: pass $item: $detail"
  } else {
    puts "check: FAIL $item: $detail"
    incr failures
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# square core at the starting utilization
verdict [expr {abs($core_width - $core_height) <= 4.0}] core_square \
  [format "%.2f x %.2f um" $core_width $core_height]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isEndCap]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= 0.03}] utilization \
  [format "%.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# die from the ring stack
set die [$block getDieArea]
set stack [expr {$ring_space + $io_length + $bond_pad + $seal_space}]
verdict [expr {$core_left >= $stack - 1 && [microns [$die xMax]] - $core_right >= $stack - 1
               && $core_bottom >= $stack - 1 && [microns [$die yMax]] - $core_top >= $stack - 1}] die_margin \
  [format "core %.1f um from the die edge, %.0f um needed" $core_left $stack]

# pads on their sides, in their order
set row_start [expr {$bond_pad + $seal_space}]
array set side_pads {west {} north {} east {} south {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$x1 <= $core_left} {
    set side west
    set along $y0
  } elseif {$x0 >= $core_right} {
    set side east
    set along $y0
  } elseif {$y0 >= $core_top} {
    set side north
    set along $x0
  } else {
    set side south
    set along $x0
  }
  set name [pad_port $inst]
  if {$name eq ""} {
    set name [string map {sg13g2_IOPad ""} [$master getName]]
    set name [string toupper $name]
  }
  lappend side_pads($side) [list $along $name]
}
foreach side {west north east south} {
  set found [lmap entry [lsort -real -index 0 $side_pads($side)] {lindex $entry 1}]
  set expected [set pad_$side]
  verdict [expr {[lrange $found 0 end] eq [lrange $expected 0 end]}] pads_$side \
    "[llength $found] pads, [llength $expected] planned"
}

# macro orientation, pin edge and channels
proc pin_edge {inst} {
  return [expr {[lsearch {R0 MY} [$inst getOrient]] >= 0 ? "bottom" : "top"}]
}
set srams {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  verdict [expr {[lsearch {R0 MX MY R180} [$inst getOrient]] >= 0}] orientation_[$inst getName] [$inst getOrient]
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set edge [pin_edge $inst]
  set clear [expr {$edge eq "bottom" ? $y0 - $core_bottom : $core_top - $y1}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    if {$edge eq "bottom" && $oy1 <= $y0} {
      set clear [expr {min($clear, $y0 - $oy1)}]
    } elseif {$edge eq "top" && $oy0 >= $y1} {
      set clear [expr {min($clear, $oy0 - $y1)}]
    }
  }
  verdict [expr {$clear >= $cell_channel - 1.0}] pin_channel_[$inst getName] \
    [format "pins on the %s edge face %.1f um of channel, %.0f um needed" $edge $clear $cell_channel]
}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} {
      continue
    }
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    verdict [expr {$gap >= 60.0}] channel_[$inst getName]_[$other getName] [format "%.1f um" $gap]
  }
}

# keep-out at the northeast core corner
set monitors [lsearch -all -inline -regexp [lmap inst $macros {expr {[[$inst getMaster] getName] eq $pmon_master ? $inst : ""}}] {.}]
verdict [expr {[llength $monitors] == 1}] keepout_present "[llength $monitors] process monitors"
foreach monitor $monitors {
  lassign [box_microns [$monitor getBBox]] x0 y0 x1 y1
  verdict [expr {$core_right - $x1 < 1.0 && $core_top - $y1 < 4.0 && abs($x1 - $x0 - $pmon_size) < 0.01
                 && abs($y1 - $y0 - $pmon_size) < 0.01}] keepout_corner [format "%.1f %.1f to %.1f %.1f" $x0 $y0 $x1 $y1]
  set blocked {}
  foreach obstruction [[$monitor getMaster] getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[$obstruction xMin] <= 0 && [$obstruction xMax] >= [[$monitor getMaster] getWidth] - 1
        && [$obstruction yMax] >= [[$monitor getMaster] getHeight] - 1 && [$obstruction yMin] <= [dbu 2.0]} {
      lappend blocked $layer
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {[lsearch $blocked $layer] < 0} {
      lappend missing $layer
    }
  }
  verdict [expr {[llength $missing] == 0}] keepout_layers "blocked: [lsort -unique $blocked]"
}

# no cell in a halo or keep-out
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo + 0.5 && $x0 < $mx1 + $macro_halo - 0.5
        && $y1 > $my0 - $macro_halo + 0.5 && $y0 < $my1 + $macro_halo - 0.5} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] halos "$intruders cells inside a halo"

# routing layers are measured on the routed database by check_routing_layers.tcl

# scan chains, followed through the buffers and inverters that repair adds
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}
proc reached_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        lappend nets [$output getNet]
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}
proc source_cell {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
array set seen {}
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set port_in [format "lane%d_data\[%d\]" [expr {$k / 2}] [expr {$k % 2}]]
  set port_out [format "out_data\[%d\]" $k]
  set net ""
  set out_mux ""
  foreach inst [instances_of_master sg13g2_IOPad*] {
    if {[pad_port $inst] eq $port_in} {
      set net [[$inst findITerm p2c] getNet]
    }
    if {[pad_port $inst] eq $port_out} {
      set out_mux [source_cell [[$inst findITerm c2p] getNet]]
    }
  }
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$net ne "" && $net ne "NULL" && $step < 100000} {incr step} {
    set next ""
    foreach entry [reached_pins $net] {
      lassign $entry inst pin
      if {$pin eq "SCD" && ![info exists seen([$inst getName])]} {
        set next $inst
        incr length
        break
      }
      if {$pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        set next $inst
        break
      }
      if {$pin eq "A1" && $inst eq $out_mux} {
        set ended 1
      }
    }
    if {$next eq ""} {
      break
    }
    set seen([$next getName]) 1
    if {[$next findITerm SCD] ne "NULL"} {
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  verdict [expr {$ended && $length > 0}] chain_$k "$length flops from $port_in to $port_out"
  if {$last ne ""} {
    verdict [expr {![regexp $synchronizer_first_stage [$last getName]]}] chain_end_$k "ends on [$last getName]"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest > 0 && $longest - $shortest <= $scan_balance * $longest}] chain_balance \
  "$shortest to $longest flops"
verdict [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] chain_coverage \
  "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops in chains"

# capture cluster beside the link_clk pad
set link_pad ""
foreach inst [instances_of_master sg13g2_IOPad*] {
  if {[pad_port $inst] eq "link_clk"} {
    set link_pad $inst
  }
}
set far 0
set captured 0
if {$link_pad ne ""} {
  lassign [box_microns [$link_pad getBBox]] px0 py0 px1 py1
  foreach inst $cells {
    if {[regexp {^u_lane_rx[0-3][./]capture_(data|frame)} [$inst getName]]} {
      incr captured
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set distance [expr {abs($x0 - $px1) + abs(($y0 + $y1) / 2 - ($py0 + $py1) / 2)}]
      if {$distance > 250.0} {
        incr far
      }
    }
  }
}
verdict [expr {$captured == 36 && $far == 0}] capture_cluster \
  "$captured capture flops, $far beyond 250 um of the link_clk pad"

if {$failures > 0} {
  puts "check: FAIL $failures items"
  exit 1
}
puts "check: all items pass"
