# The bus's delay chains are set at the clock tree stage from the placement's
# estimate, which differs from the routed wires by up to 0.4 ns on a bit. On
# the routed database every chain is set again from its own bit's extracted
# arrival at the pad, so that all bits reach their pads together at the slow
# corner, at the place in the receiver's window that flow/bus_window.tcl
# derives, and no value is carried over from another layout.

proc bus_chain {port} {
  set cells {}
  set net [[[pad_for_port $port] findITerm c2p] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match bus_delay_* [[$driver getInst] getName]]} {
      break
    }
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $cells] == 0} {
    stage_fail "no delay chain in front of the $port pad"
  }
  foreach cell $cells {
    if {![dict exists $::bus_chain_cells [[$cell getMaster] getName]]} {
      stage_fail "bus chain cell [$cell getName] is a [[$cell getMaster] getName]"
    }
  }
  return $cells
}

proc bus_pad_arrival {port} {
  set pin [get_pins [[pad_for_port $port] getName]/c2p]
  with_output_to_variable text {
    report_arrival -scene slow -digits 4 $pin
  }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    stage_fail "no arrival at the c2p pin of the $port pad"
  }
  return [expr {max($rise, $fall)}]
}

proc bus_arrivals {} {
  global bus_pad_ports
  set arrivals {}
  foreach port $bus_pad_ports {
    dict set arrivals $port [bus_pad_arrival $port]
  }
  return $arrivals
}

proc bus_spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# every chain of the given length, longer cells first
proc bus_chain_choices {length} {
  global bus_chain_cells
  lassign $bus_chain_cells long long_ns short short_ns
  set choices {}
  for {set longs 0} {$longs <= $length} {incr longs} {
    lappend choices [concat [lrepeat $longs $long] [lrepeat [expr {$length - $longs}] $short]]
  }
  return $choices
}

proc bus_chain_delay {masters} {
  global bus_chain_cells
  set delay 0.0
  foreach master $masters {
    set delay [expr {$delay + [dict get $bus_chain_cells $master]}]
  }
  return $delay
}

proc set_chain_masters {cells masters} {
  set db [ord::get_db]
  foreach cell $cells master $masters {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [$db findMaster $master]
    }
  }
}

proc short_name {masters} {
  return [join [lmap master $masters {string range $master end-4 end}] " "]
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc set_chain_touch {cells state} {
  foreach cell $cells {
    $cell setDoNotTouch $state
    foreach pin {A X} {
      [[$cell findITerm $pin] getNet] setDoNotTouch $state
    }
  }
}

# The plan of a round, timed on the wires of the stage before the edit. The
# target is the median bit moved by the centring shift. Each bit's chain keeps
# its length and takes the masters whose timed arrival lies closest to the
# target. A bit that no such chain brings within twice the tolerance gets
# the chain of another length that the Liberty delays put nearest, and the
# next round sets it finely.
proc bus_trim_plan {shift} {
  global bus_pad_ports bus_match_tolerance bus_chain_cells
  set short_ns [lindex $bus_chain_cells 3]
  set arrivals [bus_arrivals]
  lassign [bus_spread $arrivals] earliest median latest
  set target [expr {$median + $shift}]
  set plan {}
  foreach port $bus_pad_ports {
    set offset [expr {$target - [dict get $arrivals $port]}]
    if {abs($offset) <= $bus_match_tolerance} {
      continue
    }
    set cells [bus_chain $port]
    set now [lmap cell $cells {[$cell getMaster] getName}]
    set_chain_touch $cells 0
    set best $now
    set best_error [expr {abs($offset)}]
    foreach masters [bus_chain_choices [llength $cells]] {
      set_chain_masters $cells $masters
      set error [expr {abs([bus_pad_arrival $port] - $target)}]
      if {$error < $best_error - 0.001} {
        set best $masters
        set best_error $error
      }
    }
    set_chain_masters $cells $best
    set wanted [expr {[bus_chain_delay $best] + $target - [bus_pad_arrival $port]}]
    set_chain_masters $cells $now
    set_chain_touch $cells 1

    if {$best_error > 2 * $bus_match_tolerance} {
      set candidates {}
      set reach [expr {int(ceil(abs($wanted - [bus_chain_delay $now]) / $short_ns))}]
      for {set length [expr {max(2, [llength $cells] - $reach)}]} {$length <= [llength $cells] + $reach} {incr length} {
        if {$length != [llength $cells]} {
          lappend candidates {*}[bus_chain_choices $length]
        }
      }
      foreach masters $candidates {
        set error [expr {abs([bus_chain_delay $masters] - $wanted)}]
        if {$error < $best_error} {
          set best $masters
          set best_error $error
        }
      }
    }
    if {$best ne $now} {
      lappend plan $port $best
      puts [format "bus: %s reaches its pad %.3f ns from the target at slow, chain %s -> %s" \
        $port [expr {-$offset}] [short_name $now] [short_name $best]]
    }
  }
  return $plan
}

# Apply a plan inside an incremental global route. Every net of a changed
# chain loses its wires, so that the router connects the new cells afresh.
proc apply_bus_trim {plan round} {
  set block [block_of]
  set db [ord::get_db]
  foreach {port masters} $plan {
    set cells [bus_chain $port]
    set pad [pad_for_port $port]
    set pad_input [$pad findITerm c2p]
    set name [string map {[ _ ] {}} $port]
    set_chain_touch $cells 0
    foreach cell $cells {
      destroy_wire [[$cell findITerm A] getNet]
    }
    destroy_wire [$pad_input getNet]

    $pad setDoNotTouch 0
    set added 0
    while {[llength $masters] > [llength $cells]} {
      set previous [$pad_input getNet]
      $pad_input disconnect
      set cell [odb::dbInst_create $block [$db findMaster [lindex $masters end]] "bus_delay_${name}_trim${round}_$added"]
      set box [[lindex $cells end] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $previous
      set net [odb::dbNet_create $block "bus_delay_${name}_net_trim${round}_$added"]
      [$cell findITerm X] connect $net
      $pad_input connect $net
      lappend cells $cell
      incr added
    }
    while {[llength $masters] < [llength $cells]} {
      set last [lindex $cells end]
      set net [$pad_input getNet]
      $pad_input disconnect
      $pad_input connect [[$last findITerm A] getNet]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $net
      set cells [lrange $cells 0 end-1]
    }
    $pad setDoNotTouch 1
    set_chain_masters $cells $masters
    set_chain_touch $cells 1
  }
}
