set top_signal_layer Metal5
set supply_nets {VDD VSS IOVDD IOVSS}
set listed_nets 10

proc fail {message} {
  puts "routing layers: FAIL $message"
  exit 1
}

proc microns {dbu} {
  return [format %.1f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# read the routed database
set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : ""}]
if {![file readable $database]} {
  fail "cannot read the routed database '$database'"
}
if {[file extension $database] eq ".odb"} {
  set failed [catch {read_db $database} message]
} else {
  set failed [catch {
    foreach lef $::env(ROUTED_LEFS) {
      read_lef $lef
    }
    read_def $database
  } message]
}
if {$failed} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
puts "routed database: $database"

# per-layer totals
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    lappend metals $name
    set level($name) [$layer getRoutingLevel]
    set segments($name) 0
    set patches($name) 0
    set special($name) 0
    set length($name) 0
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getType] eq "ROUTING"} {
    lappend cuts $name
    set cut_level($name) [[$layer getUpperLayer] getRoutingLevel]
    set vias($name) 0
  }
}

# A via is taken by the cut above its bottom layer, so a via of any
# definition (technology, generated or from the DEF) is counted alike.
proc via_cut {via} {
  global via_cuts
  if {![info exists via_cuts($via)]} {
    set via_cuts($via) [[[$via getBottomLayer] getUpperLayer] getName]
  }
  return $via_cuts($via)
}

proc note_offence {net kind} {
  global offences
  set name [$net getName]
  if {![dict exists $offences $name $kind]} {
    dict set offences $name $kind 0
  }
  dict set offences $name $kind [expr {[dict get $offences $name $kind] + 1}]
}

# signal and clock wires, vias and special wires
set offences [dict create]
set signal_nets 0
set routed_nets 0
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  set opcode($name) [set odb::dbWireDecoder_$name]
}
set end_opcode $odb::dbWireDecoder_END_DECODE
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $supply_nets} {
    continue
  }
  incr signal_nets
  set shapes 0

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $end_opcode} {
      if {$op == $opcode(PATH) || $op == $opcode(JUNCTION) || $op == $opcode(SHORT) || $op == $opcode(VWIRE)} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          set span [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          incr segments($layer)
          incr length($layer) $span
          incr shapes
          if {$level($layer) > $top_level} {
            note_offence $net "$layer wire"
          }
        }
        set last $point
      } elseif {$op == $opcode(VIA) || $op == $opcode(TECH_VIA)} {
        set via [expr {$op == $opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
        set cut [via_cut $via]
        incr vias($cut)
        incr shapes
        if {$cut_level($cut) > $top_level} {
          note_offence $net "$cut via"
        }
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $opcode(RECT)} {
        incr patches($layer)
        incr shapes
        if {$level($layer) > $top_level} {
          note_offence $net "$layer patch"
        }
      } elseif {$op != $opcode(ITERM) && $op != $opcode(BTERM) && $op != $opcode(RULE)} {
        fail "unknown wire opcode $op on net [$net getName]"
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cut [via_cut $via]
        incr vias($cut)
        if {$cut_level($cut) > $top_level} {
          note_offence $net "$cut special via"
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set span [expr {max([$box getDX], [$box getDY])}]
      incr special($layer)
      incr length($layer) $span
      if {$level($layer) > $top_level} {
        note_offence $net "$layer special wire"
      }
    }
  }

  if {$shapes > 0} {
    incr routed_nets
  }
}

# Port pins sit on the pads' own pins on the top metals, so they are reported
# apart from wire. One above Metal5 outside every pad and bond pad fails,
# because it would be signal metal on a top layer.
set pad_boxes {}
set ring_cells 0
set bond_pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    incr ring_cells
  } elseif {[$master isCover]} {
    incr bond_pads
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set port_pins {}
set stray_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $supply_nets} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      incr port_pins($layer)
      if {$level($layer) <= $top_level} {
        continue
      }
      set on_pad 0
      foreach pad $pad_boxes {
        lassign $pad x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set on_pad 1
          break
        }
      }
      if {!$on_pad} {
        incr stray_pins
        note_offence $net "$layer port pin off the pads"
      }
    }
  }
}

# report
puts [format "%-10s %10s %8s %8s %12s" layer segments patches special length_um]
foreach layer $metals {
  puts [format "%-10s %10d %8d %8d %12s" $layer $segments($layer) $patches($layer) $special($layer) [microns $length($layer)]]
}
puts [format "%-10s %10s" cut vias]
foreach cut $cuts {
  puts [format "%-10s %10d" $cut $vias($cut)]
}
foreach layer [lsort [array names port_pins]] {
  puts "port pins: $port_pins($layer) on $layer"
}
puts "port pins above $top_signal_layer off the pads: $stray_pins"
puts "pad ring: $ring_cells pad cells and $bond_pads bond pads, their own shapes not counted as wire"
puts "signal nets: $signal_nets, $routed_nets with routing"

set high_wires 0
set high_vias 0
foreach layer $metals {
  if {$level($layer) > $top_level} {
    incr high_wires [expr {$segments($layer) + $patches($layer) + $special($layer)}]
  }
}
foreach cut $cuts {
  if {$cut_level($cut) > $top_level} {
    incr high_vias $vias($cut)
  }
}
foreach name [lrange [dict keys $offences] 0 [expr {$listed_nets - 1}]] {
  set kinds [lmap {kind count} [dict get $offences $name] {expr {"$count $kind"}}]
  puts "offending net: $name: [join $kinds {, }]"
}

set total_wires 0
foreach layer $metals {
  incr total_wires [expr {$segments($layer) + $special($layer)}]
}
if {$total_wires == 0} {
  fail "no routed signal wire in $database"
}
if {[dict size $offences] > 0} {
  fail "$high_wires wires, $high_vias vias and $stray_pins port pins off the pads above $top_signal_layer,\
 on [dict size $offences] nets (first [lindex [dict keys $offences] 0])"
}
puts "routing layers: pass, $routed_nets signal nets routed on $top_signal_layer and below"
