# Decap cells go into the free sites next to the cells that draw the most
# current: the counter bank update logic, the window, pair_gen and the large
# clock buffers. They are placed before detailed routing, so that the router
# keeps its Metal1 clear of them.

set block [block_of]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [dbu $decap_reach]

proc is_decap_target {inst} {
  global decap_units decap_clock_buffers
  set master [[$inst getMaster] getName]
  if {[regexp $decap_units [$inst getName]]} {
    return 1
  }
  if {$master in $decap_clock_buffers} {
    set net [[$inst findITerm X] getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  }
  return 0
}

# occupied spans and target spans per row
array set spans {}
array set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master getName] eq "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set last [expr {([$box yMax] - [$core yMin] - 1) / $row_height}]
  set target [expr {![$master isBlock] && [is_decap_target $inst]}]
  for {set row $first} {$row <= $last} {incr row} {
    lappend spans($row) [list [$box xMin] [$box xMax]]
    if {$target} {
      lappend targets($row) [list [$box xMin] [$box xMax]]
    }
  }
}

proc near_target {row x_low x_high} {
  global targets reach
  foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![info exists targets($neighbour)]} {
      continue
    }
    foreach span $targets($neighbour) {
      if {[lindex $span 0] < $x_high + $reach && [lindex $span 1] > $x_low - $reach} {
        return 1
      }
    }
  }
  return 0
}

set masters {}
foreach name $decap_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    stage_fail "no decap master $name"
  }
  lappend masters $master
}

set placed 0
set placed_area 0.0
foreach row_object [$block getRows] {
  set row_box [$row_object getBBox]
  set row [expr {([$row_box yMin] - [$core yMin]) / $row_height}]
  set cursor [$row_box xMin]
  set occupied {}
  if {[info exists spans($row)]} {
    set occupied [lsort -integer -index 0 $spans($row)]
  }
  lappend occupied [list [$row_box xMax] [$row_box xMax]]
  foreach span $occupied {
    lassign $span low high
    set gap_end [expr {min($low, [$row_box xMax])}]
    set gap_start [expr {[$row_box xMin] + int(ceil(double($cursor - [$row_box xMin]) / $site_width)) * $site_width}]
    if {$gap_end > $gap_start && [near_target $row $gap_start $gap_end]} {
      set x $gap_start
      foreach master $masters {
        while {$x + [$master getWidth] <= $gap_end} {
          set inst [odb::dbInst_create $block $master "decap_$placed"]
          $inst setOrient [$row_object getOrient]
          $inst setLocation $x [$row_box yMin]
          $inst setPlacementStatus PLACED
          incr x [$master getWidth]
          incr placed
          set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
      }
    }
    set cursor [expr {max($cursor, $high)}]
  }
}
global_connect
puts [format "decap: %d cells, %.0f um2" $placed $placed_area]
