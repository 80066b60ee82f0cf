# Spare cells for metal-only changes. Groups are shared out over square tiles
# of the core in proportion to the logic cells in each tile, and each group
# sits at the centre of gravity of its tile's cells, so every unit has spares
# near it. Inputs are tied through the group's own tie cells.

set block [block_of]
set db [ord::get_db]
set core [$block getCoreArea]
set tile [dbu $spare_tile]
set columns [expr {int(ceil(double([$core getDX]) / $tile))}]
set rows [expr {int(ceil(double([$core getDY]) / $tile))}]

# logic cells per tile
array set tile_count {}
array set tile_x {}
array set tile_y {}
set logic_count 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  if {![info exists tile_count($key)]} {
    set tile_count($key) 0
    set tile_x($key) 0
    set tile_y($key) 0
  }
  incr tile_count($key)
  incr tile_x($key) $x
  incr tile_y($key) $y
  incr logic_count
}

# groups by largest remainder
set shares {}
set given 0
foreach key [array names tile_count] {
  set exact [expr {double($spare_groups) * $tile_count($key) / $logic_count}]
  set whole [expr {int(floor($exact))}]
  set groups($key) $whole
  incr given $whole
  lappend shares [list $key [expr {$exact - $whole}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $spare_groups} {
    break
  }
  incr groups([lindex $share 0])
  incr given
}

proc spare_inst {master_name name x y} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no spare master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Spare flops hang on the core clock, so that the tree builder takes them in
# and a fix needs no clock wiring.
set core_clock [[[pad_for_port core_clk] findITerm p2c] getNet]

set spare_count 0
set tie_count 0
set group 0
foreach key [lsort [array names groups]] {
  set centre_x [expr {$tile_x($key) / $tile_count($key)}]
  set centre_y [expr {$tile_y($key) / $tile_count($key)}]
  for {set copy 0} {$copy < $groups($key)} {incr copy} {
    set x [expr {$centre_x + $copy * [dbu 20]}]
    set low_pins {}
    set high_pins {}
    set fixed {}
    set index 0
    foreach master_name $spare_mix {
      set inst [spare_inst $master_name "spare_${group}_$index" $x $centre_y]
      if {[[$inst getMaster] isSequential]} {
        lappend high_pins [$inst findITerm RESET_B]
        [$inst findITerm CLK] connect $core_clock
      } else {
        lappend fixed $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {RESET_B CLK}} {
          lappend low_pins $iterm
        }
      }
      incr spare_count
      incr index
    }

    # one tie cell for every few pins, within the tie cells' fanout limit
    set ties {}
    for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
      lappend ties $spare_tie_low [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]]
    }
    if {[llength $high_pins] > 0} {
      lappend ties $spare_tie_high $high_pins
    }
    set tie_index 0
    foreach {master_name pins} $ties {
      set tie [spare_inst $master_name "spare_${group}_tie_$tie_index" $x $centre_y]
      lappend fixed $tie
      set net [odb::dbNet_create $block "spare_${group}_tie_net_$tie_index"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach pin $pins {
        $pin connect $net
      }
      incr tie_count
      incr tie_index
    }

    # Gates and ties are kept from repair; a spare flop stays free, since the
    # tree builder stops on a flop that it may not touch.
    foreach inst $fixed {
      $inst setDoNotTouch 1
    }
    incr group
  }
}
puts "spare cells: $spare_count in $group groups over [array size groups] tiles, $tie_count tie cells"
