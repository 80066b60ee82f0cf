source flow/common.tcl
source flow/hold_report.tcl

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "$name is not set"
  }
  return $::env($name)
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [required_env HOLD_CAUSE_DB]
set output [required_env HOLD_CAUSE_OUT]
set parasitics [optional_env HOLD_CAUSE_PARASITICS placement]
set previous_def [optional_env HOLD_CAUSE_PREVIOUS_DEF ""]
set cell_list [optional_env HOLD_CAUSE_CELLS ""]
set hold_prefix [optional_env HOLD_CAUSE_PREFIX hold]
set write_tree [optional_env HOLD_CAUSE_TREE 0]
if {$previous_def eq "" && $cell_list eq "" && !$write_tree} {
  stage_fail "neither HOLD_CAUSE_PREVIOUS_DEF, HOLD_CAUSE_CELLS nor HOLD_CAUSE_TREE is set: nothing to report"
}
if {$previous_def ne "" && $cell_list ne ""} {
  stage_fail "HOLD_CAUSE_PREVIOUS_DEF and HOLD_CAUSE_CELLS exclude each other"
}
foreach path [list $database $previous_def $cell_list] {
  if {$path ne "" && ![file exists $path]} {
    stage_fail "no file $path"
  }
}

read_libraries $timing_corners
read_db $database
set_parasitic_model
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
set block [block_of]
set out [open $output w]
puts $out "database $database"
puts $out "parasitics $parasitics"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_inst_name {inst} {
  return [get_full_name [sta::db_to_sta_inst $inst]]
}

proc sta_pin_name {iterm} {
  return [get_full_name [sta::db_to_sta_pin $iterm]]
}

proc is_pass_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]}]
}

proc update_parasitics {kind} {
  global layer_adjustments signal_layers platform
  switch -- $kind {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      set_routing_layers -signal $signal_layers
      global_route
      estimate_parasitics -global_routing
    }
    extracted {
      set_routing_layers -signal $signal_layers
      extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }
    none {
    }
    default {
      stage_fail "unknown parasitics $kind"
    }
  }
}

# names of the hold cells in the components of a DEF
proc def_hold_cells {path prefix} {
  set names [dict create]
  set count -1
  set listed 0
  set inside 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      incr listed
      if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
        dict set names $name 1
      }
    }
  }
  close $channel
  if {!$inside || $listed != $count} {
    stage_fail "$path lists $listed components, its header $count"
  }
  return $names
}

# Loads reached from a cell's output through buffers and delay cells. Any
# other logic among them is flagged, and its endpoints come from the timer.
proc endpoints_ahead {cell} {
  set ends {}
  set logic 0
  set queue [list $cell]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      stage_fail "[$inst getName] drives no net"
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        lappend ends [sta_pin_name $iterm]
      } elseif {[is_pass_cell $load]} {
        lappend queue $load
      } else {
        set logic 1
      }
    }
  }
  return [list [lsort -unique $ends] $logic]
}

proc timed_endpoints {cell} {
  global mode_scene all_modes
  set output [sta::db_to_sta_pin [$cell findITerm X]]
  set ends {}
  foreach mode $all_modes {
    foreach path [find_timing_paths -through $output -path_delay min -scenes $mode_scene($mode) \
                    -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

# Where no mode times a path through the cell (a false path, say), the
# endpoints are found by the connections alone, and the report shows them
# without a hold path.
proc structural_endpoints {cell} {
  set ends {}
  set queue [list [list $cell 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] inst depth
    set queue [lrange $queue 1 end]
    if {$depth > 20 || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register $load]} {
          lappend ends [sta_pin_name $iterm]
        } else {
          lappend queue [list $load [expr {$depth + 1}]]
        }
      }
    }
  }
  return $ends
}

array set mode_scene [hold_fast_scenes]

# hold cells of this database that the stage before lacks, or those listed
set cells {}
if {$previous_def ne ""} {
  set before [def_hold_cells $previous_def $hold_prefix]
  # placement estimates suffice to find the endpoints behind logic
  update_parasitics placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${hold_prefix}\[0-9\]+\$" $name] || [dict exists $before $name]} {
      continue
    }
    if {![is_pass_cell $inst]} {
      stage_fail "hold cell $name is a [[$inst getMaster] getName], no buffer or delay cell"
    }
    lassign [endpoints_ahead $inst] ends logic
    if {$logic} {
      set timed [timed_endpoints $inst]
      if {[llength $timed] == 0} {
        set timed [structural_endpoints $inst]
      }
      set ends [lsort -unique [concat $ends $timed]]
    }
    if {[llength $ends] == 0} {
      set ends none
    }
    lappend cells [list $name [[$inst getMaster] getName] $logic $ends]
  }
  puts "hold cause: [llength $cells] hold cells not in $previous_def"
} elseif {$cell_list ne ""} {
  set channel [open $cell_list r]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      lappend cells [list [lindex $line 1] [lindex $line 2] [lindex $line 3] [lrange $line 4 end]]
    }
  }
  close $channel
  if {[llength $cells] == 0} {
    puts "hold cause: $cell_list lists no hold cell"
  }
}
foreach cell $cells {
  lassign $cell name master logic ends
  puts $out "cell $name $master $logic [join $ends { }]"
}

# The listed cells that this database holds are taken out, which gives back
# the netlist that the stage's hold repair started from.
if {[llength $cells] > 0 && $parasitics ne "none"} {
  set present {}
  foreach cell $cells {
    if {[$block findInst [lindex $cell 0]] ne "NULL"} {
      lappend present [lindex $cell 0]
    }
  }
  if {[llength $present] > 0} {
    if {$parasitics eq "extracted"} {
      stage_fail "hold cells can be taken out only before routing"
    }
    # Buffer removal keeps a cell that drives a port. Such cells stay in,
    # and the report marks their paths as timed with the cell in place.
    remove_buffers [get_cells $present]
    set kept [lmap name $present {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
    foreach name $kept {
      puts $out "kept $name"
    }
    puts "hold cause: [expr {[llength $present] - [llength $kept]}] hold cells taken out, [llength $kept] kept"
  }
  puts $out "removed [llength $present]"
  update_parasitics $parasitics

  # worst hold path to every endpoint in each mode at the fast corner
  set targets {}
  set missing 0
  foreach cell $cells {
    foreach end [lindex $cell 3] {
      if {$end eq "none" || [dict exists $targets $end]} {
        continue
      }
      set pin [sta::find_pin $end]
      if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $end]
      }
      if {[llength $pin] == 0} {
        puts $out "missing $end"
        incr missing
        continue
      }
      dict set targets $end $pin
    }
  }
  if {$missing > 0} {
    stage_fail "$missing endpoints of the hold cells are not in $database"
  }
  foreach mode $all_modes {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $mode_scene($mode) -to [dict values $targets] -group_path_count 1000000 \
        -endpoint_path_count 1 -format json -digits 4
    }
    set timed 0
    foreach check [read_checks $text] {
      set endpoint [dict get $check endpoint]
      set startpoint [dict get $check startpoint]
      set launch [last_point $check source_clock_path]
      set capture [last_point $check target_clock_path]
      set launch_clock [expr {[llength $launch] > 0 && [dict get $launch instance] ne "" ? [ns [dict get $launch arrival]] : "-"}]
      set capture_clock [expr {[llength $capture] > 0 ? [ns [dict get $capture arrival]] : "-"}]
      set crpr [expr {[dict exists $check crpr] ? [ns [dict get $check crpr]] : "0.000"}]
      set launch_inst port
      set pin [sta::find_pin $startpoint]
      if {$pin ne "NULL" && $pin ne "" && ![get_property $pin is_port]} {
        set launch_inst [get_full_name [get_cells -of_objects $pin]]
      }
      puts $out [format "path %s %s %.4f %s %s %s %s %s %s %s" $mode $endpoint [expr {[dict get $check slack] * 1e9}] \
        [ns [expr {-[dict get $check margin]}]] $launch_clock $capture_clock $crpr [ns [dict get $check data_arrival_time]] \
        $startpoint $launch_inst]
      incr timed
    }
    puts "hold cause: $timed hold paths in mode $mode"
  }
}

# Clock network of every register: the cells between its clock pin and the
# root, the nearest clock gate, and arrivals at the fast and slow corner of
# the functional mode, each midway between its early and late value.
proc clock_pins_of {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "is_clock == 1"] {
    lappend pins $pin
  }
  return $pins
}

array set chain_of_net {}
array set tree_inst {}
proc clock_chain {net} {
  global chain_of_net
  set name [$net getName]
  if {[info exists chain_of_net($name)]} {
    return $chain_of_net($name)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set chain [list undriven]
  } else {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set chain [list pad:[pad_port $cell]]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set chain [list mux:[sta_inst_name $cell]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match sg13g2_slgcp_* $master]} {
      set input [$cell findITerm [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set chain [list open:[sta_inst_name $cell]]
      } else {
        set cell_name [sta_inst_name $cell]
        set ::tree_inst($cell_name) $cell
        set chain [concat [list $cell_name] [clock_chain [$input getNet]]]
      }
    } else {
      set chain [list other:[sta_inst_name $cell]]
    }
  }
  set chain_of_net($name) $chain
  return $chain
}

proc middle_arrival {pin scene} {
  set arrival [clock_arrival $pin $scene]
  if {$arrival eq ""} {
    return -
  }
  return [format %.4f [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]]
}

if {$write_tree} {
  if {$parasitics eq "none"} {
    stage_fail "clock arrivals need parasitics"
  }
  if {[llength $cells] == 0} {
    update_parasitics $parasitics
  }
  set registers 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pin [clock_pins_of $inst] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set chain [clock_chain [$iterm getNet]]
      puts $out "register [get_full_name $pin] [[$inst getMaster] getName] [middle_arrival $pin fast] [middle_arrival $pin slow] [join $chain { }]"
      incr registers
    }
  }
  foreach name [lsort [array names tree_inst]] {
    set inst $tree_inst($name)
    set master [[$inst getMaster] getName]
    set output_pin [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : [string match sg13g2_inv_* $master] ? "Y" : "X"}]
    set pin [sta::db_to_sta_pin [$inst findITerm $output_pin]]
    set box [$inst getBBox]
    set location [format "%.1f %.1f" [microns [$box xMin]] [microns [$box yMin]]]
    set line "node $name $master [middle_arrival $pin fast] [middle_arrival $pin slow] $location"
    if {[string match sg13g2_slgcp_* $master]} {
      set enable [[$inst findITerm GATE] getNet]
      set driver [net_driver $enable]
      while {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set enable [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $enable]
      }
      set source [expr {$driver eq "" ? "undriven" : [sta_pin_name $driver]}]
      set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
      append line " [middle_arrival $clock_pin fast] [middle_arrival $clock_pin slow] $source"
    }
    puts $out $line
  }
  puts "hold cause: $registers register clock pins, [array size tree_inst] clock tree cells"
}

close $out
puts "hold cause: report $output"
