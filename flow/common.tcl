source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The platform's technology LEF carries the TopMetal2 wide-line spacing and
# its own via rules, so the layout is built with the views that sign-off reads.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $pdk/sg13g2_sram/lef/$lane_sram.lef \
  $platform/lef/$bank_sram.lef \
  views/process_monitor.lef]

array set corner_libs [list \
  slow [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $pdk/sg13g2_sram/lib/${lane_sram}_slow_1p08V_125C.lib \
    $pdk/sg13g2_sram/lib/${bank_sram}_slow_1p08V_125C.lib \
    views/process_monitor_slow.lib] \
  fast [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $pdk/sg13g2_sram/lib/${lane_sram}_fast_1p32V_m55C.lib \
    $pdk/sg13g2_sram/lib/${bank_sram}_fast_1p32V_m55C.lib \
    views/process_monitor_fast.lib]]

proc stage_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_libraries {{corners slow}} {
  global tech_lef cell_lefs corner_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $corner_libs($corners) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitic_model {} {
  global platform
  source $platform/setRC.tcl
}

proc load_stage {name {corners slow}} {
  global flow_dir
  read_libraries $corners
  read_db $flow_dir/$name.odb
  set_parasitic_model
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# Any warning while the constraints are read stops the stage, so that a
# pattern which matches nothing never passes unseen.
proc read_mode_constraints {mode} {
  with_output_to_variable messages {
    read_sdc constraints/$mode.sdc
  }
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    stage_fail "constraints of mode $mode do not read clean"
  }
}

# Every endpoint must be constrained. A port that carries a forwarded clock is
# a clock source and an analog port has no timing arc, so both are left out.
proc require_constrained {} {
  global analog_ports
  set exempt $analog_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend exempt [get_full_name $source]
      }
    }
  }
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set faults {}
  set section ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $section] && [lsearch -exact $exempt $name] >= 0} {
      continue
    }
    lappend faults "$section $name"
  }
  puts -nonewline $messages
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "unconstrained: $fault"
    }
    stage_fail "[llength $faults] timing setup faults"
  }
}

proc block_of {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block_of] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# port name of the net on the pad pin of a pad instance
proc pad_port {inst} {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc pad_for_port {port} {
  foreach inst [instances_of_master sg13g2_IOPad*] {
    if {[pad_port $inst] eq $port} {
      return $inst
    }
  }
  stage_fail "no pad for port $port"
}

# Macros must sit inside the core on the grid, in an allowed orientation and
# without overlap, and every supply pin must be on a supply net.
proc require_legal_macros {} {
  set block [block_of]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
      stage_fail "macro $name has orientation [$inst getOrient]"
    }
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      stage_fail "macro $name is not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Cells join the rails only once they are legal, so before detailed
# placement the grid is checked alone.
proc require_connected_supplies {{cells_legal 1}} {
  set open 0
  foreach inst [[block_of] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr {$cells_legal ? {} : {-floorplanning}}]
    with_output_to_variable messages {
      set failed [catch {check_power_grid -net $net {*}$options} result]
    }
    if {$failed} {
      append messages "error: $result\n"
    }
    puts -nonewline $messages
    if {[regexp -nocase {warning|error|unconnected|not connected} $messages]} {
      stage_fail "power grid of $net is not whole"
    }
  }
}

# Port nets belong to the pads, whose board loads repair must never see, so
# the pads and their port nets are kept as they are.
proc protect_pads {} {
  foreach bterm [[block_of] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch [expr {[$net getSigType] ni {POWER GROUND}}]
    }
  }
  foreach inst [instances_of_master sg13g2_IOPad*] {
    $inst setDoNotTouch 1
  }
}

# markers in a router DRC report; a missing report counts as a failure
proc drc_count {report} {
  if {![file exists $report]} {
    stage_fail "no DRC report $report"
  }
  set channel [open $report r]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
  return $count
}

# Every mode is read as a mode of its own and timed at every corner, so that
# repair sees all of them. The first mode takes the place of the default one
# and keeps the corner names as its scenes.
proc read_all_modes {modes corners} {
  global corner_libs
  foreach mode $modes {
    with_output_to_variable messages {
      read_sdc -mode $mode constraints/$mode.sdc
    }
    puts -nonewline $messages
    regsub -all -line {^.*(STA-3451|STA-1556).*$} $messages "" messages
    if {[regexp -nocase {warning|error} $messages]} {
      stage_fail "constraints of mode $mode do not read clean"
    }
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    # With several corners in one session out_clk's latency mixes them, so
    # the flow takes the bus's hold from its delay chains and leaves it to
    # sign-off and the receiver check, which time one corner at a time.
    if {$mode in {func mbist}} {
      set_false_path -hold -to [get_ports $::bus_pad_ports]
    }
  }
  foreach mode [lrange $modes 1 end] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_mode [lindex $modes 0]
}

# rising-edge arrival of a clock at a pin: {early late}, or {} if it does not reach it
proc clock_arrival {pin scene {clock *}} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late] && [string match $clock $name]} {
      return [list $early $late]
    }
  }
  return {}
}
